// ------------------------------------------------------------------
// rxb_tb_stream_check.sv  protocol assertions on dec_* and chip_*
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rxb_tb_stream_check (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] dec_data,
  input logic        dec_valid,
  input logic        dec_last,
  input logic        dec_ready,
  input logic        chip_out,
  input logic        chip_strobe
);

  // ----------------------------------------------------------------
  // Reset depth
  // ----------------------------------------------------------------

  // The first reset is judged from its second edge on, because a random
  // start may leave no reset edge for the first one.
  int  reset_edges = 0;
  bit  released    = 1'b0;
  wire in_reset    = !rst_n && (reset_edges >= 1 || released);

  always @(posedge clk)
    reset_edges <= rst_n ? 0 : reset_edges + 1;

  always @(posedge rst_n)
    released = 1'b1;

  // ----------------------------------------------------------------
  // Decoded stream
  // ----------------------------------------------------------------

  a_dec_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    dec_valid && !dec_ready |=> dec_valid && $stable(dec_data) && $stable(dec_last)
  ) else $error("dec_* changed or fell while dec_ready was low");

  a_dec_reset: assert property (
    @(posedge clk) in_reset |-> !dec_valid && !dec_last && dec_data == 32'd0
  ) else $error("dec_* not at reset value while rst_n is low");

  // Between words dec_data must keep the last word taken and never show a
  // word in assembly. Before the first transfer after each reset it keeps
  // its reset value, since the port loads only with a word.
  logic [31:0] last_word  = '0;
  bit          word_taken = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      if (word_taken && !dec_valid) begin
        a_dec_idle: assert (dec_data == last_word)
          else $error("dec_data changed to 0x%08h between words, last word 0x%08h", dec_data, last_word);
      end
      if (!word_taken && !dec_valid) begin
        a_dec_first: assert (dec_data == 32'd0)
          else $error("dec_data 0x%08h before the first word after reset", dec_data);
      end
      if (dec_valid && dec_ready) begin
        last_word  <= dec_data;
        word_taken <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Regenerated chips
  // ----------------------------------------------------------------

  // At most one chip per sample, and samples are four cycles apart.
  int since_strobe = 4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_strobe <= 4;
    end else if (chip_strobe) begin
      a_chip_spacing: assert (since_strobe >= 4)
        else $error("chip_strobe %0d cycles after the previous one", since_strobe);
      since_strobe <= 1;
    end else if (since_strobe < 4) begin
      since_strobe <= since_strobe + 1;
    end
  end

  a_chip_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    !chip_strobe |-> $stable(chip_out)
  ) else $error("chip_out changed without chip_strobe");

  a_chip_reset: assert property (
    @(posedge clk) in_reset |-> !chip_strobe && !chip_out
  ) else $error("chip_* not at reset value while rst_n is low");

endmodule
