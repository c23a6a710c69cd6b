rtl/kit/ihp/tga_clock_gate.sv
rtl/kit/ihp/tga_ram_1p_256x16.sv
rtl/kit/ihp/tga_ram_1p_256x32.sv
rtl/kit/ihp/tga_ram_1p_256x64.sv
rtl/kit/ihp/tga_ram_2p_256x32.sv
