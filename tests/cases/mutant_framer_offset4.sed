# the framers never find the pattern at bit offset 4
s/pattern_found\[offset\] = progress\[offset\] == 3'd4 \&\& is_oa2\[offset\];/pattern_found[offset] = progress[offset] == 3'd4 \&\& is_oa2[offset] \&\& offset != 4;/
