// Per-stream header templates and seeds, and the port's own header fields.
module template_bank
  import tga_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LOAD
  input  logic                         load_en,
  input  logic [7:0]                   load_addr,
  input  logic [31:0]                  load_data,

  // STREAM FIELDS
  output logic [STREAMS-1:0][47:0]     dst_addr,
  output logic [STREAMS-1:0][15:0]     ether_type,
  output logic [STREAMS-1:0][31:0]     vlan_tag,
  output logic [STREAMS-1:0][30:0]     seed,

  // PORT FIELDS
  output logic [1:0]                   port_number,
  output logic [47:0]                  src_addr,
  output logic [15:0]                  slot_time
);

  localparam logic [15:0] SLOT_TIME_FLIP = 16'h0010;

  logic [15:0] slot_code;

  // STREAM WORDS
  // Each 32-bit half of a template has its own clock gate, so the bank needs
  // no hold muxes and no reset.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [3:0]  half_clk;
    logic [31:0] word0_low;
    logic [31:0] word0_high;
    logic [30:0] word1_low;
    logic [31:0] word1_high;

    for (genvar h = 0; h < 4; h++) begin : g_half
      logic selected;

      assign selected = load_en && !load_addr[7] && (load_addr[6:2] == 5'(s)) && (load_addr[1:0] == 2'(h));

      tga_clock_gate u_gate (
        .clk(clk),
        .enable(selected),
        .test_enable(scan_en),
        .gated_clk(half_clk[h])
      );
    end

    always_ff @(posedge half_clk[0]) begin
      word0_low <= load_data;
    end

    always_ff @(posedge half_clk[1]) begin
      word0_high <= load_data;
    end

    always_ff @(posedge half_clk[2]) begin
      word1_low <= load_data[30:0];
    end

    always_ff @(posedge half_clk[3]) begin
      word1_high <= load_data;
    end

    assign dst_addr[s] = {word0_high, word0_low[31:16]};
    assign ether_type[s] = word0_low[15:0];
    assign seed[s] = word1_low;
    assign vlan_tag[s] = word1_high;
  end

  // PORT FIELDS
  // The kit has no flop with an asynchronous set, so the slot time is kept
  // with bit 4 inverted and resets to 16 from a cleared register.
  assign slot_time = slot_code ^ SLOT_TIME_FLIP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_number <= '0;
      src_addr <= '0;
      slot_code <= '0;
    end else if (load_en) begin
      if (load_addr == TPL_PORT_NUMBER) begin
        port_number <= load_data[1:0];
      end
      if (load_addr == TPL_SRC_ADDR_LO) begin
        src_addr[31:0] <= load_data;
      end
      if (load_addr == TPL_SRC_ADDR_HI) begin
        src_addr[47:32] <= load_data[15:0];
      end
      // A slot shorter than one cycle would need two slots in one cycle.
      if (load_addr == TPL_SLOT_TIME) begin
        slot_code <= ((load_data[15:0] < 16'd16) ? 16'd16 : load_data[15:0]) ^ SLOT_TIME_FLIP;
      end
    end
  end

endmodule
