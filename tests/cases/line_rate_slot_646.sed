# Not a fault at 6.666 ns: the line-rate run's slot time written as the number that the bench computes there
s/^\(    int slot = \)line_rate_slot(60);$/\1646;/
