module event_check (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   link_mask,
  input  logic [7:0]   link_mask_next,
  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_control,
  input  logic [7:0]   head_trailer,
  input  logic [63:0]  head_count,
  input  logic [63:0]  head_tag,
  input  logic [7:0]   head_reset,
  output logic [7:0]   leaf_valid,
  output logic [7:0]   leaf_end,
  output logic [7:0]   check_pop,
  output logic         event_end,
  output logic [31:0]  marker,
  output logic [7:0]   refused_valid,
  output logic [63:0]  refused_count,
  output logic [7:0]   truncated,
  output logic [3:0]   mismatch_count
);

  logic [7:0] expected_tag;
  logic       tag_known;
  logic [7:0] link_open;
  logic [7:0] link_closed;
  logic [7:0] link_done;
  logic [7:0] link_late;
  logic       event_begun;
  logic [7:0] opening;
  logic [7:0] done_dropped;
  logic [7:0] done_mismatch;
  logic [7:0] first_header;
  logic [7:0] first_tag [8];
  logic [7:0] dropped;
  logic [7:0] mismatch;

  for (genvar j = 0; j < 8; j++) begin : link
    logic        control;
    logic        trailer;
    logic [7:0]  count;
    logic [7:0]  tag;
    logic        active;
    logic        late;
    logic        waiting;
    logic        is_hit;
    logic        is_header;
    logic        is_trailer;
    logic [7:0]  distance;
    logic        same;
    logic        newer;
    logic        drop;
    logic        accept;
    logic        close_late;
    logic        skip;

    assign control = head_control[j];
    assign trailer = head_trailer[j];
    assign count = head_count[8*j +: 8];
    assign tag = head_tag[8*j +: 8];
    assign active = ~link_mask[j];

    // a link unmasked after the event has begun shows an end and drops its words until the
    // end marker, because its hits could follow higher keys that have already left
    assign late = link_late[j];
    assign waiting = ~link_open[j] & ~link_closed[j] & ~link_done[j] & ~late;
    assign is_hit = head_valid[j] & ~control;
    assign is_header = head_valid[j] & control & ~trailer;
    assign is_trailer = head_valid[j] & control & trailer;

    // tag order, distance 128 counts as older
    assign distance = tag - expected_tag;
    assign same = distance == 8'd0;
    assign newer = ~distance[7] & ~same;

    // waiting link
    assign drop = is_hit | is_trailer | (is_header & tag_known & ~same & ~newer);
    assign accept = is_header & tag_known & same & ~head_reset[j];
    assign close_late = is_header & tag_known & newer & ~head_reset[j];
    assign opening[j] = active & waiting & (accept | close_late);

    // late link, up to a newer header
    assign skip = is_hit | is_trailer | (is_header & ~newer);

    // a masked, late or closed link shows an end, an open link its head
    assign leaf_valid[j] = ~active | late | link_closed[j] | link_done[j] | (link_open[j] & head_valid[j]);
    assign leaf_end[j] = ~active | late | link_closed[j] | link_done[j] | (link_open[j] & head_valid[j] & control);

    always_comb begin
      if (~active) begin
        check_pop[j] = head_valid[j];
      end else if (late) begin
        check_pop[j] = skip;
      end else if (waiting) begin
        check_pop[j] = drop | accept;
      end else begin
        check_pop[j] = event_end & link_open[j] & is_trailer;
      end
    end

    always_ff @(posedge core_clk) begin
      if (~core_rst_n | ~active | event_end) begin
        link_open[j] <= 1'b0;
        link_closed[j] <= 1'b0;
        link_done[j] <= 1'b0;
      end else if (head_reset[j] & link_open[j] & is_trailer) begin
        link_open[j] <= 1'b0;
        link_done[j] <= 1'b1;
      end else if (head_reset[j] & link_open[j]) begin
        link_open[j] <= 1'b0;
        link_closed[j] <= 1'b1;
      end else if (waiting & (accept | close_late)) begin
        link_open[j] <= 1'b1;
      end
    end

    // late is a register, set from the mask that the link takes at the same edge, so that the
    // end marker does not wait for event_begun's fanout
    always_ff @(posedge core_clk) begin
      if (~core_rst_n | event_end | link_mask_next[j]) begin
        link_late[j] <= 1'b0;
      end else begin
        link_late[j] <= link_late[j] | (link_mask[j] & (event_begun | (|opening)));
      end
    end

    // a trailer that waits at the head when the fifo resets has closed its part
    always_ff @(posedge core_clk) begin
      if (head_reset[j] & link_open[j] & is_trailer) begin
        done_dropped[j] <= same & (count != 8'd0);
        done_mismatch[j] <= ~same;
      end
    end

    // tag search after core reset
    assign first_header[j] = active & waiting & is_header & ~head_reset[j];
    assign first_tag[j] = tag;

    // end marker fields
    assign truncated[j] = event_end & active & (link_closed[j] | (link_open[j] & is_header));
    assign dropped[j] = active & ((link_open[j] & is_trailer & same & (count != 8'd0)) | (link_done[j] & done_dropped[j]));
    assign mismatch[j] = event_end & active & ((link_open[j] & is_trailer & ~same) | (link_done[j] & done_mismatch[j]));

    // refused hits ride on every trailer that leaves
    assign refused_valid[j] = active & is_trailer & ((check_pop[j] & ~head_reset[j]) | (head_reset[j] & link_open[j]));
    assign refused_count[8*j +: 8] = count;
  end

  // one end marker when every unmasked link is closed
  assign event_end = tag_known & ~(&link_mask) & (&leaf_valid) & (&leaf_end);

  assign marker = {21'd0, |mismatch, |dropped, |truncated, expected_tag};

  always_comb begin
    mismatch_count = '0;
    for (int j = 0; j < 8; j++) begin
      mismatch_count = mismatch_count + {3'd0, mismatch[j]};
    end
  end

  // event begun at the heads
  always_ff @(posedge core_clk) begin
    if (~core_rst_n | event_end) begin
      event_begun <= 1'b0;
    end else if (|opening) begin
      event_begun <= 1'b1;
    end
  end

  // expected tag
  always_ff @(posedge core_clk) begin
    if (~core_rst_n) begin
      tag_known <= 1'b0;
    end else if (|first_header) begin
      tag_known <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (~tag_known) begin
      for (int j = 7; j >= 0; j--) begin
        if (first_header[j]) begin
          expected_tag <= first_tag[j];
        end
      end
    end else if (event_end) begin
      expected_tag <= expected_tag + 8'd1;
    end
  end

endmodule
