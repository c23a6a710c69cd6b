# Bit 8 of entry 4's increment multiplexer inverted
s/^\(\s*\)inc <= \(upd_inc\|next_inc\);/\1inc <= \2 ^ (INC_BITS'(i == 4) << 8);/
