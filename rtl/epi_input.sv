// Every accepted word is registered at the pins and checked in the next cycle against the expected
// view and in_last. Words in order go out on the line-buffer write bus, and a word out of order
// discards the set in progress, after which the input drops words up to the next in_last of view 8.
// The word that would complete a set is held off while the running row has more than three cycles
// of column issue left.
module epi_input #(
  parameter int SHEAR = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_view,
  input  logic        in_last,
  input  logic        issue_release,
  output logic        set_complete,
  output logic        set_skip,
  output logic [4:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        write_bank,
  output logic [8:0]  head_written,
  output logic        set_discard,
  input  logic        clear_error_pulse,
  output logic        order_error,
  output logic [15:0] sets_dropped
);

  localparam int HEAD_WORD = (SHEAR + 3) / 4;

  // input register
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_view;
  logic        word_last;

  // order state
  logic        dropping;
  logic [3:0]  expect_view;
  logic [6:0]  expect_word;

  logic        expect_last;
  logic        expect_first;
  logic        expect_final_view;
  logic        word_matches;
  logic        word_in_order;
  logic        word_error;
  logic        word_ends_set;
  logic        waiting;
  logic        after_at_final;
  logic        after_before_final;
  logic        hold;
  logic [8:0]  head_event;

  // Pins go straight to flops because the west budget leaves no time for logic in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 32'd0;
      word_view <= 4'd0;
      word_last <= 1'b0;
    end else begin
      word_valid <= in_valid & in_ready;
      word_data <= in_data;
      word_view <= in_view;
      word_last <= in_last;
    end
  end

  // order check
  assign expect_last = (expect_word == 7'd127);
  assign expect_first = (expect_view == 4'd0) & (expect_word == 7'd0);
  assign expect_final_view = (expect_view == 4'd8);
  assign word_matches = (word_view == expect_view) & (word_last == expect_last);
  assign word_in_order = word_valid & !dropping & word_matches;
  assign word_error = word_valid & !dropping & !word_matches;
  assign word_ends_set = (word_view == 4'd8) & word_last;

  // The sequencer takes set_complete in the same cycle, so that a completing word that was held
  // back still starts its row right after the last one.
  assign set_complete = word_in_order & expect_final_view & expect_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      expect_view <= 4'd0;
      expect_word <= 7'd0;
      write_bank <= 1'b0;
      order_error <= 1'b0;
      sets_dropped <= 16'd0;
      set_discard <= 1'b0;
      set_skip <= 1'b0;
    end else begin
      if (word_in_order) begin
        if (set_complete) begin
          expect_view <= 4'd0;
          expect_word <= 7'd0;
          write_bank <= !write_bank;
        end else if (expect_last) begin
          expect_view <= expect_view + 4'd1;
          expect_word <= 7'd0;
        end else begin
          expect_word <= expect_word + 7'd1;
        end
      end else if (word_error) begin
        expect_view <= 4'd0;
        expect_word <= 7'd0;
        dropping <= !word_ends_set;
      end else if (word_valid & dropping & word_ends_set) begin
        dropping <= 1'b0;
      end

      // An error in the same cycle as a clear leaves the bit set.
      if (word_error) begin
        order_error <= 1'b1;
      end else if (clear_error_pulse) begin
        order_error <= 1'b0;
      end
      if (word_error) begin
        sets_dropped <= sets_dropped + 16'd1;
      end
      set_discard <= word_error;
      set_skip <= word_error & !expect_first;
    end
  end

  // line-buffer write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 5'd0;
      write_address <= 9'd0;
      write_data <= 32'd0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        write_enable[k] <= word_in_order & (word_view[3:1] == 3'(k));
      end
      write_address <= {write_bank, word_view[0], expect_word};
      write_data <= word_data;
    end
  end

  // head words written, one flag a view
  // A flag is set on the edge that writes the view's last head word into the macro, so a window
  // read of the head words comes strictly after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_event <= 9'd0;
      head_written <= 9'd0;
    end else begin
      for (int v = 0; v < 9; v++) begin
        head_event[v] <= word_in_order & (word_view == 4'(v)) & (expect_word == 7'(HEAD_WORD));
      end
      if (word_error | set_complete) begin
        head_written <= 9'd0;
      end else begin
        head_written <= head_written | head_event;
      end
    end
  end

  // ready hold-off for the completing word
  // The next word at the pins after this cycle is the next expected one, or the one after it when
  // a word is accepted on this edge. in_valid is used directly because one gate in front of the
  // in_ready flop fits the west budget, and holding ready without a transfer would also stall
  // word 126.
  assign waiting = !word_valid & !dropping;
  assign after_at_final = (word_in_order & expect_final_view & (expect_word == 7'd126))
                        | (waiting & expect_final_view & expect_last);
  assign after_before_final = (word_in_order & expect_final_view & (expect_word == 7'd125))
                            | (waiting & expect_final_view & (expect_word == 7'd126));
  assign hold = after_at_final | (in_valid & in_ready & after_before_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(hold & !issue_release);
    end
  end

endmodule
