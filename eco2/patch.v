// Release 1.3.1 change on the routed release 1.3 top, as logic between existing nets.
module eco2_patch (
  input  wire [15:3] addr,            // access address held by the bridge
  input  wire        start,           // access start pulse
  input  wire        write,
  input  wire [15:8] wdata,
  input  wire [5:0]  offset,
  input  wire [1:0]  state,           // 1 is CSR_DECODED
  input  wire        sel_global,
  input  wire        decode_error,
  input  wire [15:8] status,
  input  wire [15:8] enable,
  input  wire [3:0]  verdict_ready,
  input  wire        verdict_pass,
  input  wire        sel_global_d,    // present next state of sel_global
  input  wire        decode_error_d,  // present next state of decode_error
  input  wire [18:0] rdata_d,         // present next state of the bridge's read data hold
  input  wire [3:0]  rdata_id_d,      // the same of bits 22, 26, 28 and 30
  output wire        sel_global_next,
  output wire        decode_error_next,
  output wire [15:8] status_next,
  output wire [15:8] enable_next,
  output wire [18:0] rdata_next,
  output wire [3:0]  rdata_id_next
);

  // DECODE
  // The verdict pair at 0x10 and 0x14 joins the global page, which answers reads and
  // writes there from now on.
  wire verdict_page = (addr[15:5] == 11'b0) && addr[4] && !addr[3];
  assign sel_global_next = sel_global_d || (start && verdict_page);
  assign decode_error_next = decode_error_d && !(start && verdict_page);

  // WRITES
  wire decoded = state[0] && !state[1];
  wire global_write = decoded && !decode_error && sel_global && write;
  wire clear_verdicts = global_write && (offset == 6'd4);
  wire load_verdict_enables = global_write && (offset == 6'd5);
  wire [7:0] verdict_bits = {verdict_ready & {4{!verdict_pass}}, verdict_ready} & enable;
  assign status_next = (status & ~({8{clear_verdicts}} & wdata)) | verdict_bits;
  assign enable_next = load_verdict_enables ? wdata : enable;

  // READS
  // The released read data decodes two offset bits. Offset bit 2 now selects the verdict
  // pair, and bits 15:8 at 0x04 and 0x08 read 0. The other bits that the release can set
  // at a global read (the ID's ones above bit 15 among them) are cleared at the pair.
  wire global_read = decoded && sel_global && !write && !decode_error;
  wire pair_read = global_read && offset[2];
  wire old_irq_read = global_read && !offset[2] && (offset[1] ^ offset[0]);
  wire [7:0] pair_data = offset[0] ? enable : status;
  assign rdata_next[7:0] = rdata_d[7:0] & {8{!pair_read}};
  assign rdata_next[15:8] = pair_read ? pair_data : (rdata_d[15:8] & {8{!old_irq_read}});
  assign rdata_next[18:16] = rdata_d[18:16] & {3{!pair_read}};
  assign rdata_id_next = rdata_id_d & {4{!pair_read}};

endmodule
