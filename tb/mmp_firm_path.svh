package mmp_firm_pkg;

  localparam int FIRM_FIFO_THRESHOLD = 8;

  // causes of a fill held at issue
  localparam int HELD_SPLIT = 0;
  localparam int HELD_GROUP = 1;
  localparam int HELD_CONFIG = 2;

  // a fill as the front of a shard sees it
  typedef struct {
    bit valid;
    bit [1:0] present;
    bit split;
    bit group_split;
    int bank[2];
    bit phase;
  } front_fill_t;

  // Cycle model of the firm path and of the front of each shard (input register and skid).
  // One object is one possible history. A class table access by the configuration bus holds
  // the front in a cycle that the ports do not show, so the bench keeps one copy for each
  // cycle in which the hold can have fallen and drops every copy that fill_ready contradicts.
  class firm_path;
    int lane_count[8];
    bit lane_above[8];
    int stream_buffer[8][$];
    int bank_last[8];
    int lane_bank[8][$];
    longint push_edge[8][$];
    int push_bank[8][$];
    front_fill_t input_fill[4];
    front_fill_t skid_fill[4];
    bit group_hold[4];
    bit [3:0] ready_next;
    bit config_placed;
    bit config_held;
    longint held[3];

    function new();
      for (int stream = 0; stream < 8; stream++) begin
        lane_count[stream] = 0;
        lane_above[stream] = 0;
        bank_last[stream] = 7;
      end
      for (int s = 0; s < 4; s++) begin
        input_fill[s].valid = 0;
        skid_fill[s].valid = 0;
        group_hold[s] = 0;
      end
      ready_next = '1;
      config_placed = 1;
      config_held = 0;
      held = '{0, 0, 0};
    endfunction

    function firm_path copy();
      firm_path other;
      other = new();
      other.lane_count = lane_count;
      other.lane_above = lane_above;
      other.bank_last = bank_last;
      for (int stream = 0; stream < 8; stream++) begin
        other.stream_buffer[stream] = stream_buffer[stream];
        other.lane_bank[stream] = lane_bank[stream];
        other.push_edge[stream] = push_edge[stream];
        other.push_bank[stream] = push_bank[stream];
      end
      other.input_fill = input_fill;
      other.skid_fill = skid_fill;
      other.group_hold = group_hold;
      other.ready_next = ready_next;
      other.config_placed = config_placed;
      other.config_held = config_held;
      other.held = held;
      return other;
    endfunction

    function bit same_fill(front_fill_t a, front_fill_t b);
      if (a.valid != b.valid)
        return 0;
      return !a.valid || (a.present == b.present && a.split == b.split && a.group_split == b.group_split
                          && a.bank[0] == b.bank[0] && a.bank[1] == b.bank[1] && a.phase == b.phase);
    endfunction

    function bit same_queue(int a[$], int b[$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] != b[i])
          return 0;
      return 1;
    endfunction

    function bit same_edges(longint a[$], longint b[$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] != b[i])
          return 0;
      return 1;
    endfunction

    // two histories that will predict the same from here on
    function bit same(firm_path other);
      if (ready_next != other.ready_next || config_placed != other.config_placed || config_held != other.config_held)
        return 0;
      for (int stream = 0; stream < 8; stream++)
        if (lane_count[stream] != other.lane_count[stream] || bank_last[stream] != other.bank_last[stream]
            || !same_queue(stream_buffer[stream], other.stream_buffer[stream])
            || !same_queue(lane_bank[stream], other.lane_bank[stream])
            || !same_edges(push_edge[stream], other.push_edge[stream])
            || !same_queue(push_bank[stream], other.push_bank[stream]))
          return 0;
      for (int s = 0; s < 4; s++)
        if (group_hold[s] != other.group_hold[s] || !same_fill(input_fill[s], other.input_fill[s])
            || !same_fill(skid_fill[s], other.skid_fill[s]))
          return 0;
      return 1;
    endfunction

    // what the model still holds, empty once drained
    function string residue();
      string text;
      text = "";
      for (int stream = 0; stream < 8; stream++)
        if (lane_count[stream] != 0 || stream_buffer[stream].size() != 0 || push_edge[stream].size() != 0)
          text = {text, $sformatf(" stream %0d (lane %0d, buffer %0d, owed %0d)", stream, lane_count[stream],
                                  stream_buffer[stream].size(), push_edge[stream].size())};
      for (int s = 0; s < 4; s++)
        if (input_fill[s].valid || skid_fill[s].valid)
          text = {text, $sformatf(" shard %0d front (%b %b)", s, input_fill[s].valid, skid_fill[s].valid)};
      return text;
    endfunction

    function void schedule(int s, int party, longint at_edge, int bank);
      push_edge[2 * s + party].push_back(at_edge);
      push_bank[2 * s + party].push_back(bank);
    endfunction

    // One rising edge. The fills accepted at it are given in incoming where took is set, and
    // config_hold names the shards whose front a class table access holds in the cycle that
    // ends at this edge.
    function void step(longint at_edge, bit [3:0] took, front_fill_t incoming[4], bit [3:0] config_hold);
      bit [7:0] grant;
      bit [7:0] transfer;
      bit [7:0] push;
      int bank_of_push[8];
      bit [3:0] lanes_full;

      // fill_ready takes the lane flags through one more register than the skid
      for (int s = 0; s < 4; s++)
        lanes_full[s] = lane_above[2 * s] || lane_above[2 * s + 1];

      // round-robin grant per bank on the buffer heads
      grant = 0;
      for (int bank = 0; bank < 8; bank++) begin
        int chosen;
        chosen = -1;
        for (int i = 1; i <= 8 && chosen < 0; i++) begin
          int stream;
          stream = (bank_last[bank] + i) % 8;
          if (stream_buffer[stream].size() != 0 && stream_buffer[stream][0] == bank)
            chosen = stream;
        end
        if (chosen >= 0) begin
          grant[chosen] = 1;
          bank_last[bank] = chosen;
        end
      end

      // lane FIFO to stream buffer, and the pushes due at this edge
      for (int stream = 0; stream < 8; stream++) begin
        transfer[stream] = lane_count[stream] > 0 && stream_buffer[stream].size() < 2;
        push[stream] = push_edge[stream].size() != 0 && push_edge[stream][0] == at_edge;
        if (push[stream]) begin
          void'(push_edge[stream].pop_front());
          bank_of_push[stream] = push_bank[stream].pop_front();
        end
      end

      for (int stream = 0; stream < 8; stream++) begin
        if (grant[stream])
          void'(stream_buffer[stream].pop_front());
        if (transfer[stream])
          stream_buffer[stream].push_back(lane_bank[stream].pop_front());
        if (push[stream])
          lane_bank[stream].push_back(bank_of_push[stream]);
        lane_count[stream] += int'(push[stream]) - int'(transfer[stream]);
        lane_above[stream] = lane_count[stream] > FIRM_FIFO_THRESHOLD;
      end

      // the front: a party issued in the cycle that ends here enters its FIFO 3 edges later
      for (int s = 0; s < 4; s++) begin
        bit hold;
        bit done;
        bit free;
        bit group_next;
        hold = group_hold[s] || config_hold[s];
        done = 0;
        group_next = 0;
        if (input_fill[s].valid) begin
          if (group_hold[s])
            held[HELD_GROUP]++;
          else if (config_hold[s])
            held[HELD_CONFIG]++;
          else if (input_fill[s].split && input_fill[s].phase && skid_fill[s].valid)
            held[HELD_SPLIT]++;
          if (config_hold[s])
            config_held = 1;
        end
        if (input_fill[s].valid && !hold) begin
          if (input_fill[s].split && !input_fill[s].phase) begin
            schedule(s, 0, at_edge + 3, input_fill[s].bank[0]);
            input_fill[s].phase = 1;
          end else begin
            if (input_fill[s].split) begin
              schedule(s, 1, at_edge + 3, input_fill[s].bank[1]);
            end else begin
              if (input_fill[s].present[0])
                schedule(s, 0, at_edge + 3, input_fill[s].bank[0]);
              if (input_fill[s].present[1])
                schedule(s, 1, at_edge + 3 + int'(input_fill[s].group_split), input_fill[s].bank[1]);
              group_next = input_fill[s].group_split;
            end
            done = 1;
          end
        end

        free = !input_fill[s].valid || done;
        if (free) begin
          if (skid_fill[s].valid) begin
            input_fill[s] = skid_fill[s];
            skid_fill[s].valid = 0;
            if (took[s])
              skid_fill[s] = incoming[s];
          end else if (took[s]) begin
            input_fill[s] = incoming[s];
          end else begin
            input_fill[s].valid = 0;
          end
        end else if (took[s]) begin
          skid_fill[s] = incoming[s];
        end
        group_hold[s] = group_next;
        ready_next[s] = !skid_fill[s].valid && !lanes_full[s];
      end
    endfunction
  endclass

endpackage
