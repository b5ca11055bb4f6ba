module tributary_accumulator_ports (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] packed_data,
  input  logic [4:0]   packed_count,
  input  logic         append_valid,
  input  logic         clear,
  input  logic         take_request,
  output logic         word_taken,
  output logic [127:0] taken_data,
  output logic [1:0]   words_waiting,
  output logic         word_completed,
  output logic         word_completing,
  output logic         word_overflow
);

  // The elastic-buffer write clears a context on its overflow and takes a
  // word only while one waits and no clear is due. It writes the word data
  // to a bank only with that take, so the data is shown only then.
  logic         clear_context;
  logic [127:0] word_data;

  assign clear_context = clear || word_overflow;
  assign word_taken = take_request && words_waiting != 2'd0 && !clear_context;

  tributary_accumulator u_tributary_accumulator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .packed_data     (packed_data),
    .packed_count    (packed_count),
    .append_valid    (append_valid),
    .clear           (clear_context),
    .word_taken      (word_taken),
    .word_data       (word_data),
    .words_waiting   (words_waiting),
    .word_completed  (word_completed),
    .word_completing (word_completing),
    .word_overflow   (word_overflow)
  );

  assign taken_data = word_taken ? word_data : '0;

endmodule
