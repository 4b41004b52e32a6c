// Fake detector lane
module ct_tb_lane
  import pc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  lane_kind_e  in_kind,
  input  logic [31:0] in_data,
  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [31:0] wb_data,
  output logic        wb_first,
  input  logic        stall,
  input  logic        lane_reset,
  input  logic        wb_stall,
  input  int          ready_percent,
  output int          groups_seen
);

  import ct_tb_pkg::*;

  localparam int GROUP_WORDS = 8 + 64 + 1024;

  typedef struct {
    int          group;
    bit          bank;
    int          epoch;
    logic [31:0] words [66];
  } writeback_t;

  int          index;
  int          header_epoch;
  logic [31:0] header [8];
  int          group;
  int          group_epoch;
  bit          context_valid;
  logic [127:0] mask;
  logic [31:0] ctx_words [64];
  writeback_t  pending [$];
  int          wb_index;
  bit          wb_active;

  // A write-back that the lane loses on request, and the groups that the
  // engine then drops from its sent list, by group and block
  typedef struct {
    int          group;
    int unsigned block;
  } group_key_t;

  bit          drop_next;
  group_key_t  discarded [$];
  group_key_t  walked_ahead [$];
  bit          reception_walked;

  function automatic int group_of_well(input logic [17:0] well);
    return int'(well[17:6]) * 2 + int'(well[4]);
  endfunction

  // Take a group that the engine dropped from its sent list outside a det
  // reset. It restarts in its next block, and a write-back of it still to
  // come matches nothing. A group whose header has not arrived yet is
  // marked once it has, because its own header was sent before the drop.
  function automatic void walked(input logic [17:0] tag);
    int grp;
    grp = int'(tag[12:0]);
    lost_count[LANE]++;
    foreach (discarded[i])
      if (discarded[i].group == grp && discarded[i].block % 16 == int'(tag[16:13])) begin
        lost_mark[LANE][grp] = 1'b1;
        lost_block[discarded[i].block] = 1'b1;
        discarded.delete(i);
        return;
      end
    foreach (pending[i])
      if (pending[i].epoch == epoch && pending[i].group == grp && pending[i].words[1] % 16 == tag[16:13]) begin
        pending[i].epoch = -1;
        lost_mark[LANE][grp] = 1'b1;
        lost_block[pending[i].words[1]] = 1'b1;
        return;
      end
    if (index >= 8 && group == grp && header[0] % 16 == tag[16:13]) begin
      reception_walked = 1'b1;
      lost_mark[LANE][grp] = 1'b1;
      lost_block[header[0]] = 1'b1;
      return;
    end
    walked_ahead.push_back('{grp, tag[16:13]});
  endfunction

  // Frames the bench cannot judge follow the mask that the engine sent
  function automatic logic [31:0] expected_sample(input int unsigned block, input int grp,
                                                  input int frame, input int pair);
    int unsigned number;
    int          column;
    number = block * 96 + 32'(frame);
    if (frame_open_question(number, block) ? !mask[frame] : !frame_valid(number, block))
      return 32'd0;
    column = (grp / 2) * 2 + LANE;
    return pattern(seed_of(number), 32'(column * 16 + (grp % 2) * 8 + pair));
  endfunction

  always_ff @(negedge clk)
    in_ready <= !rst && !lane_reset && !stall && $urandom_range(99) < 32'(ready_percent);

  // Lose every group held when the lane is reset: the one in reception
  // and those whose write-back is owed. Its header must have arrived up to
  // word 1, so that the group is known.
  logic reset_before;

  always_ff @(posedge clk)
    reset_before <= lane_reset;

  always_ff @(posedge clk) begin
    if (!rst && lane_reset && !reset_before) begin
      check(index != 1 && !wb_active, $sformatf("lane %0d reset at word %0d, write-back %0d",
                                               LANE, index, wb_active));
      if (index >= 2) begin
        if (header_epoch == epoch) begin
          lost_mark[LANE][group_of_well(header[1][17:0])] = 1'b1;
          lost_block[header[0]] = 1'b1;
          lost_count[LANE]++;
        end
        bank_held[LANE][header[1][HDR_PARAM_BANK]]--;
        bank_decoding[LANE][header[1][HDR_PARAM_BANK]]--;
      end
      foreach (pending[i]) begin
        if (pending[i].epoch == epoch) begin
          lost_mark[LANE][pending[i].group] = 1'b1;
          lost_block[pending[i].words[1]] = 1'b1;
          lost_count[LANE]++;
        end
        bank_held[LANE][pending[i].bank]--;
      end
      pending.delete();
    end
  end

  // Check every word of the stream
  always_ff @(posedge clk) begin
    if (rst || lane_reset) begin
      index <= 0;
    end else if (in_valid && in_ready) begin
      if (index < 8) begin
        check(in_kind == LANE_HEADER, $sformatf("lane %0d word %0d kind %0d, header expected",
                                                LANE, index, in_kind));
        header[index] = in_data;
        if (index == 1) begin
          bank_held[LANE][in_data[HDR_PARAM_BANK]]++;
          bank_decoding[LANE][in_data[HDR_PARAM_BANK]]++;
          header_epoch = epoch;
        end
        if (index == 7) begin
          group         = group_of_well(header[1][17:0]);
          context_valid = header[1][HDR_CTX_VALID];
          mask          = {header[5], header[4], header[3], header[2]};
          begin
            logic [127:0] expected;
            logic [127:0] open;
            for (int f = 0; f < 128; f++) begin
              expected[f] = frame_valid(header[0] * 96 + 32'(f), header[0]);
              open[f]     = frame_open_question(header[0] * 96 + 32'(f), header[0]);
            end
            check((mask & ~open) == (expected & ~open),
                  $sformatf("lane %0d block %0d group %0d mask %h, expected %h", LANE,
                            header[0], group, mask, expected));
            check(header[1][HDR_FAULT] == (mask != '1),
                  $sformatf("lane %0d block %0d fault flag", LANE, header[0]));
          end
          check(header[1][17:0] % 32 / 16 * 16 + 32 * (header[1][17:0] / 32) == header[1][17:0]
                && (header[1][17:0] / 32) % 2 == LANE,
                $sformatf("lane %0d first well %0d", LANE, header[1][17:0]));
          check(context_valid == ctx_have[LANE][group],
                $sformatf("lane %0d block %0d group %0d context-valid %0d, expected %0d", LANE,
                          header[0], group, context_valid, ctx_have[LANE][group]));
          // A write-back owed from before an sdram reset or a run start is
          // unknown to the engine, so it does not gate the group
          foreach (pending[i])
            check(pending[i].epoch != epoch || pending[i].group != group,
                  $sformatf("lane %0d block %0d group %0d sent before its write-back", LANE,
                            header[0], group));
          header_log[LANE].push_back('{header[0], group, header[1][HDR_RESTART],
                                       context_valid, header[1][HDR_PARAM_BANK],
                                       lost_mark[LANE][group], header_epoch});
          lost_mark[LANE][group] = 1'b0;
          foreach (walked_ahead[i])
            if (walked_ahead[i].group == group && walked_ahead[i].block == header[0] % 16) begin
              reception_walked = 1'b1;
              lost_mark[LANE][group] = 1'b1;
              lost_block[header[0]] = 1'b1;
              walked_ahead.delete(i);
              break;
            end
        end
      end else if (index < 72) begin
        check(in_kind == LANE_CONTEXT, $sformatf("lane %0d context kind", LANE));
        ctx_words[index - 8] = in_data;
        if (context_valid)
          check(in_data == ctx_store[LANE][group][index - 8],
                $sformatf("lane %0d block %0d group %0d context word %0d %h, expected %h", LANE,
                          header[0], group, index - 8, in_data, ctx_store[LANE][group][index - 8]));
        else
          check(in_data == 32'd0, $sformatf("lane %0d invalid context not zero", LANE));
      end else begin
        check(in_kind == LANE_SAMPLES, $sformatf("lane %0d sample kind", LANE));
        check(in_data == expected_sample(header[0], group, (index - 72) / 8, (index - 72) % 8),
              $sformatf("lane %0d block %0d group %0d frame %0d pair %0d: %h, expected %h",
                        LANE, header[0], group, (index - 72) / 8, (index - 72) % 8, in_data,
                        expected_sample(header[0], group, (index - 72) / 8, (index - 72) % 8)));
      end

      // Queue the changed context for write-back at the end of the group
      if (index == GROUP_WORDS - 1) begin
        writeback_t item;
        item.group    = group;
        item.bank     = header[1][HDR_PARAM_BANK];
        item.epoch    = reception_walked ? -1 : header_epoch;
        reception_walked = 1'b0;
        item.words[0] = header[1] & 32'h3FFFF;
        item.words[1] = header[0];
        // Mark a first context with its block, so that a write-back that
        // lands under another block's entry shows up in the next read
        for (int i = 0; i < 64; i++)
          item.words[2 + i] = context_valid ? ctx_words[i] + 32'd1
                                            : {4'hC, 4'(LANE), 8'(header[0]), 8'(group), 8'(i)};
        pending.push_back(item);
        bank_decoding[LANE][item.bank]--;
        groups_seen <= groups_seen + 1;
        index <= 0;
      end else begin
        index <= index + 1;
      end
    end
  end

  // Send write-backs in order
  always_ff @(posedge clk) begin
    if (rst) begin
      pending.delete();
      discarded.delete();
      walked_ahead.delete();
      reception_walked = 1'b0;
      drop_next = 1'b0;
      bank_held[LANE]     = '{0, 0};
      bank_decoding[LANE] = '{0, 0};
      wb_active <= 1'b0;
      wb_index  <= 0;
      wb_valid  <= 1'b0;
    end else begin
      if (wb_valid && wb_ready) begin
        if (wb_index == 65) begin
          // A write-back from before an sdram reset or a run start matches
          // no sent group, so the engine keeps no context from it
          if (pending[0].epoch == epoch) begin
            for (int i = 0; i < 64; i++)
              ctx_store[LANE][pending[0].group][i] = pending[0].words[2 + i];
            ctx_have[LANE][pending[0].group] = 1'b1;
          end else begin
            stale_writebacks[LANE]++;
          end
          bank_held[LANE][pending[0].bank]--;
          bank_last_done[LANE][pending[0].bank] = $time;
          void'(pending.pop_front());
          wb_index  <= 0;
          wb_active <= 1'b0;
          wb_valid  <= 1'b0;
        end else begin
          wb_index <= wb_index + 1;
          wb_valid <= 1'b0;
        end
      end else if (drop_next && !wb_active && pending.size() != 0) begin
        // Lose the oldest write-back without sending a word of it
        discarded.push_back('{pending[0].group, pending[0].words[1]});
        bank_held[LANE][pending[0].bank]--;
        $display("  lane %0d loses the write-back of block %0d group %0d", LANE, pending[0].words[1],
                 pending[0].group);
        void'(pending.pop_front());
        drop_next = 1'b0;
      end else if ((wb_active || pending.size() != 0 && !wb_stall) && $urandom_range(3) != 0) begin
        wb_active <= 1'b1;
        wb_valid  <= 1'b1;
        wb_data   <= pending[0].words[wb_index];
        wb_first  <= wb_index == 0;
      end
    end
  end

endmodule
