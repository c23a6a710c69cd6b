# Entry 3 takes an update at a queue count of 2 (bit 0 of its constant inverted)
/assign entry_load = /s/(COUNT_BITS'(i) == queue_count)/((COUNT_BITS'(i) ^ COUNT_BITS'(i == 3)) == queue_count)/
