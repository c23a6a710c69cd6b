# The APB read data of cycle 103 replaced
/^103 /s/ [0-9a-f]\{8\}\(_[01]_[01]_[01]\)$/ 0badf00d\1/
