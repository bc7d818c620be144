// Pair stream matching

module pb_match (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        cell_valid,
  input  logic [1:0]  cell_valid_expiry,
  input  logic        cell_index,
  input  logic [11:0] cell_seq_order,
  input  logic [11:0] cell_seq_cross,
  input  logic        cell_tag_invalid,
  input  logic        estimate_valid,
  input  logic [1:0]  estimate_valid_expiry,
  input  logic        estimate_index,
  input  logic [11:0] estimate_seq_order,
  input  logic [11:0] estimate_seq_cross,
  output logic        cell_write,
  output logic        estimate_write,
  output logic        pair_read,
  output logic        complete_cell,
  output logic        complete_estimate,
  output logic        event_tag,
  output logic        event_cell_order,
  output logic        event_estimate_order,
  output logic        event_overrun,
  output logic        event_skipped,
  output logic        event_restart
);

  // sub-stream 0 carries the cells, sub-stream 1 the estimates
  localparam int CELL = 0;

  // beats of this cycle
  logic [1:0]       beat_valid;
  logic [1:0][1:0]  beat_valid_expiry;
  logic [1:0]       beat_index;
  logic [1:0][11:0] beat_seq;
  logic [1:0][11:0] beat_seq_cross;
  logic [1:0]       beat_tag_invalid;

  // state of each sub-stream
  logic [1:0]            started;
  (* keep *) logic [1:0][1:0] started_range;
  logic [1:0][11:0]      frontier;
  logic [1:0]            half;
  logic [1:0]            poison;
  logic [1:0][2:0]       range_count;
  logic [1:0]            start_kept;
  logic [1:0][3:0][11:0] range_low;
  logic [1:0][3:0][11:0] range_high;

  // order step
  logic [1:0][11:0] distance;
  logic [1:0]       in_order;
  logic [1:0]       near_first;
  logic [1:0]       near_second;
  logic [1:0]       accept_second;
  logic [1:0]       order_error;
  logic [1:0]       order_range;
  logic [1:0]       order_restart;
  logic [1:0][11:0] frontier_next;

  // region against the other sub-stream
  logic [1:0][11:0] lead;
  logic [1:0]       region_done;
  logic [1:0]       region_ahead;
  logic [1:0]       region_far;
  logic [1:0][3:0]  inside_range;
  logic [1:0]       skipped;

  // completion rules
  logic [1:0] drop_pair;
  logic [1:0] tie;
  logic [1:0] complete;
  logic [1:0] write_half;
  logic [1:0] overrun_event;
  logic [1:0] skipped_event;
  logic [1:0] poison_next;

  // range update
  logic [1:0][3:0]       range_live;
  logic [1:0][1:0]       range_last;
  logic [1:0]            range_add;
  logic [1:0][11:0]      new_low;
  logic [1:0][11:0]      new_high;
  logic [1:0][11:0]      slide_high;
  logic [1:0][11:0]      slide_low;
  logic [1:0][11:0]      slide_step;
  logic [1:0]            slide;
  logic [1:0]            extend;
  logic [1:0][11:0]      extended_span;
  logic [1:0]            too_wide;
  logic [1:0]            range_restart;
  logic [1:0][3:0]       entry_write;
  logic [1:0][3:0]       entry_live;
  logic [1:0][3:0][11:0] entry_low;
  logic [1:0][3:0][11:0] entry_high;
  logic [1:0][3:0]       passed;
  logic [1:0]            passed_new;
  logic [1:0]            passed_slide;
  logic [1:0][3:0]       entry_keep;
  logic [1:0][2:0]       kept_count;
  logic [1:0][3:0][11:0] kept_low;
  logic [1:0][3:0][11:0] kept_high;
  logic [1:0]            started_next;
  logic [1:0][11:0]      frontier_after;

  logic restart;

  // collect the beats
  assign beat_valid = {estimate_valid, cell_valid};
  assign beat_valid_expiry = {estimate_valid_expiry, cell_valid_expiry};
  assign beat_index = {estimate_index, cell_index};
  assign beat_seq = {estimate_seq_order, cell_seq_order};
  assign beat_seq_cross = {estimate_seq_cross, cell_seq_cross};
  assign beat_tag_invalid[CELL] = cell_tag_invalid;
  assign beat_tag_invalid[1 - CELL] = 1'b0;

  for (genvar x = 0; x < 2; x++) begin : stream
    localparam int Y = 1 - x;

    // measure the beat against the frontier
    assign distance[x] = beat_seq[x] - frontier[x];
    assign in_order[x] = distance[x] == 12'd0;
    assign near_first[x] = distance[x] <= 12'd511;
    assign near_second[x] = distance[x] <= 12'd510;

    // take the order step
    // Every beat that is not restarted moves the frontier to seq + index and sets half to the inverse
    // of index. Half is never set in a sub-stream that has not started.
    assign accept_second[x] = beat_valid[x] & beat_index[x] & half[x] & in_order[x];
    assign order_error[x] = beat_index[x] ? !(half[x] & in_order[x]) : (half[x] | !in_order[x]);
    assign order_range[x] = beat_index[x] ? !(half[x] & in_order[x]) : !in_order[x];
    assign order_restart[x] = beat_valid[x] & started[x] & (beat_index[x] ? order_range[x] & !near_second[x] : !near_first[x]);
    assign frontier_next[x] = beat_seq[x] + {11'd0, beat_index[x]};

    // place the beat against the other sub-stream
    assign lead[x] = beat_seq_cross[x] - frontier[Y];
    assign region_done[x] = started[Y] & (lead[x][11:10] == 2'b11);
    assign region_ahead[x] = !started[Y] | lead[x][11:9] == 3'b000;
    assign region_far[x] = !region_done[x] & !region_ahead[x];

    // look the beat up in the other sub-stream's skipped ranges
    for (genvar r = 0; r < 4; r++) begin : lookup
      assign inside_range[x][r] = range_live[Y][r] & (beat_seq_cross[x] - range_low[Y][r] <= range_high[Y][r] - range_low[Y][r]);
    end

    assign skipped[x] = |inside_range[x];

    // apply the completion rules
    // A tie needs the other side's beat to survive its own poison and tag rule as well.
    assign drop_pair[x] = poison[x] | beat_tag_invalid[x];
    assign tie[x] = accept_second[Y] & !drop_pair[Y] & (frontier[x] == frontier[Y]);
    assign complete[x] = accept_second[x] & !drop_pair[x] & (tie[x] | region_done[x] & !skipped[x]) & !restart;
    assign write_half[x] = beat_valid[x] & (beat_index[x] ? accept_second[x] & !drop_pair[x] & !tie[x] & region_ahead[x] : !beat_tag_invalid[x] & !region_far[x]) & !restart;
    assign overrun_event[x] = beat_valid[x] & (beat_index[x] ? accept_second[x] & !drop_pair[x] : !beat_tag_invalid[x]) & region_far[x];
    assign skipped_event[x] = accept_second[x] & !drop_pair[x] & region_done[x] & skipped[x];
    assign poison_next[x] = beat_tag_invalid[x] | region_far[x];

    // form the range that this beat adds
    // Every added range ends just below the new frontier. The start range begins 1024 below the
    // first beat, as far back as the region DONE reaches, so its low six bits are those of seq.
    assign range_add[x] = beat_valid[x] & (!started[x] | order_range[x] | accept_second[x] & (drop_pair[x] | region_far[x]));
    assign new_low[x][5:0] = started_range[x][0] ? frontier[x][5:0] : beat_seq[x][5:0];
    assign new_low[x][11:6] = started_range[x][1] ? frontier[x][11:6] : beat_seq[x][11:6] - 6'd16;
    assign new_high[x] = frontier_next[x] - 12'd1;

    // extend the last range or append a new one
    // The ranges stay in the order they were added, so the last one is at count - 1. The start range
    // is never extended.
    assign range_last[x] = 2'(range_count[x] - 3'd1);
    assign extend[x] = range_count[x] != 3'd0 & !(range_last[x] == 2'd0 & start_kept[x]) & frontier[x] == range_high[x][range_last[x]] + 12'd1;
    // An extended range ends at seq - 1 + index, so it is wider than 511 when seq is 512 - index or
    // more above its low end. Measuring from seq keeps the adder of new_high off this path.
    assign extended_span[x] = beat_seq[x] - range_low[x][range_last[x]];
    assign too_wide[x] = extended_span[x] >= (beat_index[x] ? 12'd511 : 12'd512);
    assign range_restart[x] = range_add[x] & (extend[x] ? too_wide[x] : range_count[x][2]);

    // slide the start range while the other sub-stream has not started
    // Each stored half overwrites the slot of the pair 512 below it, so the start range ends at
    // f - 513 + half after the beat, which is seq - 512 for either index. Without a beat f and half
    // hold, so the range can move only in a cycle with a beat.
    assign slide_high[x] = beat_seq[x] - 12'd512;
    assign slide_low[x] = beat_seq[x] - 12'd1535;
    assign slide_step[x] = slide_high[x] - range_high[x][0];
    assign slide[x] = beat_valid[x] & !started[Y] & start_kept[x] & slide_step[x] != 12'd0 & !slide_step[x][11];

    for (genvar r = 0; r < 4; r++) begin : entry
      assign range_live[x][r] = range_count[x] > 3'(r);
      assign entry_write[x][r] = range_add[x] & (extend[x] ? range_last[x] == 2'(r) : range_count[x] == 3'(r));
      assign entry_live[x][r] = range_live[x][r] | entry_write[x][r];
    end

    // A kept start range is entry 0, which no beat writes.
    assign entry_low[x][0] = slide[x] ? slide_low[x] : entry_write[x][0] & !extend[x] ? new_low[x] : range_low[x][0];
    assign entry_high[x][0] = slide[x] ? slide_high[x] : entry_write[x][0] ? new_high[x] : range_high[x][0];

    for (genvar r = 1; r < 4; r++) begin : later_entry
      assign entry_low[x][r] = entry_write[x][r] & !extend[x] ? new_low[x] : range_low[x][r];
      assign entry_high[x][r] = entry_write[x][r] ? new_high[x] : range_high[x][r];
    end

    // drop the ranges that the other sub-stream passes in this cycle
    // A range counts as passed only within 1,024 numbers after its end, so a sub-stream far behind a
    // range keeps it. Each expiry copy of the valid selects one half of the frontier.
    assign started_next[x] = started[x] | beat_valid[x];
    assign frontier_after[x][5:0] = beat_valid_expiry[x][0] ? frontier_next[x][5:0] : frontier[x][5:0];
    assign frontier_after[x][11:6] = beat_valid_expiry[x][1] ? frontier_next[x][11:6] : frontier[x][11:6];

    for (genvar r = 0; r < 4; r++) begin : expiry
      assign passed[x][r] = frontier_after[Y] - range_high[x][r] - 12'd1 < 12'd1024;
    end

    assign passed_new[x] = frontier_after[Y] - frontier_next[x] < 12'd1024;
    assign passed_slide[x] = frontier_after[Y] - slide_high[x] - 12'd1 < 12'd1024;
    assign entry_keep[x][0] = entry_live[x][0] & !(started_next[Y] & (slide[x] ? passed_slide[x] : entry_write[x][0] ? passed_new[x] : passed[x][0]));

    for (genvar r = 1; r < 4; r++) begin : later_expiry
      assign entry_keep[x][r] = entry_live[x][r] & !(started_next[Y] & (entry_write[x][r] ? passed_new[x] : passed[x][r]));
    end

    // close the gaps that the dropped ranges leave
    always_comb begin
      kept_count[x] = 3'd0;
      kept_low[x] = entry_low[x];
      kept_high[x] = entry_high[x];
      for (int r = 0; r < 4; r++) begin
        if (entry_keep[x][r]) begin
          kept_low[x][kept_count[x][1:0]] = entry_low[x][r];
          kept_high[x][kept_count[x][1:0]] = entry_high[x][r];
          kept_count[x] = kept_count[x] + 3'd1;
        end
      end
    end

    // update the sub-stream state
    // Two copies of started select the low end of new ranges, to hold each below 24 loads.
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        started[x] <= 1'b0;
        started_range[x] <= 2'b00;
        frontier[x] <= 12'd0;
        half[x] <= 1'b0;
        poison[x] <= 1'b0;
      end else if (restart) begin
        started[x] <= 1'b0;
        started_range[x] <= 2'b00;
        half[x] <= 1'b0;
        poison[x] <= 1'b0;
      end else if (beat_valid[x]) begin
        started[x] <= 1'b1;
        started_range[x] <= 2'b11;
        frontier[x] <= frontier_next[x];
        half[x] <= !beat_index[x];
        if (!beat_index[x]) begin
          poison[x] <= poison_next[x];
        end
      end
    end

    // update the skipped ranges
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        range_count[x] <= 3'd0;
        range_low[x] <= '0;
        range_high[x] <= '0;
      end else if (restart) begin
        range_count[x] <= 3'd0;
      end else begin
        range_count[x] <= kept_count[x];
        range_low[x] <= kept_low[x];
        range_high[x] <= kept_high[x];
      end
    end

    // remember whether the first range is the start range
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        start_kept[x] <= 1'b0;
      end else if (restart) begin
        start_kept[x] <= 1'b0;
      end else begin
        start_kept[x] <= (started[x] ? start_kept[x] : beat_valid[x]) & entry_keep[x][0];
      end
    end
  end

  // restart both sub-streams
  assign restart = |order_restart | |range_restart;

  // issue the memory accesses
  assign cell_write = write_half[CELL];
  assign estimate_write = write_half[1 - CELL];
  assign complete_cell = complete[CELL];
  assign complete_estimate = complete[1 - CELL];
  assign pair_read = |complete;

  // report the events
  // A restart drops every beat of its cycle, so it hides the other events of that cycle.
  assign event_tag = cell_valid & beat_tag_invalid[CELL] & (!cell_index | accept_second[CELL]) & !restart;
  assign event_cell_order = beat_valid[CELL] & started[CELL] & order_error[CELL] & !restart;
  assign event_estimate_order = beat_valid[1 - CELL] & started[1 - CELL] & order_error[1 - CELL] & !restart;
  assign event_overrun = |overrun_event & !restart;
  assign event_skipped = |skipped_event & !restart;
  assign event_restart = restart;

endmodule
