# a FAS seen in frame leaves one miss counted, so the lane leaves frame at the fourth miss
/default: begin/,/endcase/s/missed <= '0;/missed <= 3'd1;/
