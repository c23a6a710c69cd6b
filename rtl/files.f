rtl/tga_pkg.sv
rtl/tga_sync.sv
rtl/tga_reset_sync.sv
rtl/tga_port.sv
