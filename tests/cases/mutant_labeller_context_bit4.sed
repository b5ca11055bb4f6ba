# byte 2 of a phase-3 word loses bit 4 of its context (slot 27's entry)
s/byte_context\[i\] | ({5{word_phase\[p\]}} & active_context\[5 \* ((8 \* p + i) % 80) +: 5\]);/byte_context[i] | ({5{word_phase[p]}} \& active_context[5 * ((8 * p + i) % 80) +: 5] \& ~{p == 3 \&\& i == 2, 4'b0});/
