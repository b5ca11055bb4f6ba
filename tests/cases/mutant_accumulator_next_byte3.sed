# byte 3 of the next word slot is written at every completion
s/enable_next\[i\] = completes && (4'(i) < fill_end\[3:0\]);/enable_next[i] = completes \&\& (i == 3 || 4'(i) < fill_end[3:0]);/
