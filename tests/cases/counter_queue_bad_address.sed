# Bit 4 of entry 3's address multiplexer stuck at 1
s/^\(\s*\)addr <= \(upd_addr\|next_addr\);/\1addr <= \2 | (8'(i == 3) << 4);/
