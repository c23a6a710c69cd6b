rtl/kit/sky130/tga_clock_gate.sv
rtl/kit/sky130/tga_ram_1p_256x16.sv
rtl/kit/sky130/tga_ram_1p_256x32.sv
rtl/kit/sky130/tga_ram_1p_256x64.sv
rtl/kit/sky130/tga_ram_2p_256x32.sv
