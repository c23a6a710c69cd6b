# The line-rate run keeps the 60-byte slot time of 7.5 ns cycles at any period
s/^\(    int slot = \)line_rate_slot(60);$/\1574;/
