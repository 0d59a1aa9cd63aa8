// ---------------------------------------------------------------------------
// either_link.sv : one side per write for linked either-or pairs
// ---------------------------------------------------------------------------

module either_link
  import bench_pkg::*;
(
  input logic clk,
  input int   flow_head[256],
  input int   either_taken[2],
  input int   dropped_total
);

  localparam int MAX_OPEN = 12;

  // Linked pairs and their groups
  int    group_of[longint];
  int    group_side[$];
  int    group_flow[$];
  string group_places[$];
  string group_where[$];
  int    member_place[256][$];
  int    member_group[256][$];
  int    member_next[256];
  int    members_total;
  int    members_judged;

  // Receiver state at the last clock
  int    head_seen[256];
  int    taken_seen[2];
  int    dropped_seen;

  function automatic string side_name(int side);
    return side == 0 ? "after" : "before";
  endfunction

  function automatic longint place_key(int flow, int place);
    return longint'(flow) << 32 | longint'(place);
  endfunction

  // Members are kept in the flow's order, in which the receiver takes them
  function automatic bit ascending(int flow, int place);
    return member_place[flow].size() == 0 || place > member_place[flow][$];
  endfunction

  // Each line links the pair at [23:0] of flow [55:48] to the flow's pair
  // at [47:24], counted in the flow's order of expected PDUs
  task automatic load_links();
    word_queue_t lines;
    string       path;
    int          handle;
    path = case_path("links.hex");
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    $fclose(handle);
    lines = read_words("links.hex", 16);
    foreach (lines[index]) begin
      int flow;
      int earlier;
      int later;
      int group;
      flow = int'(lines[index][55:48]);
      earlier = int'(lines[index][47:24]);
      later = int'(lines[index][23:0]);
      group = group_of.exists(place_key(flow, earlier)) ? group_of[place_key(flow, earlier)] : -1;
      if (lines[index][63:56] != 8'h00 || later <= earlier || !ascending(flow, group < 0 ? earlier : later)) begin
        fail("link", $sformatf("links.hex line %0d (0x%016h) does not link a later pair to an earlier one", index + 1,
                               lines[index]));
        continue;
      end
      if (group < 0) begin
        group = group_side.size();
        group_of[place_key(flow, earlier)] = group;
        group_side.push_back(-1);
        group_flow.push_back(flow);
        group_places.push_back($sformatf("%0d", earlier));
        group_where.push_back("");
        member_place[flow].push_back(earlier);
        member_group[flow].push_back(group);
      end
      group_of[place_key(flow, later)] = group;
      group_places[group] = {group_places[group], $sformatf(", %0d", later)};
      member_place[flow].push_back(later);
      member_group[flow].push_back(group);
    end
    foreach (member_place[flow])
      members_total += member_place[flow].size();
    $display("INFO link: %0d either-or pairs in %0d groups of one write each", members_total, group_side.size());
  endtask

  initial begin
    members_total = 0;
    members_judged = 0;
    foreach (member_next[flow]) begin
      member_next[flow] = 0;
      head_seen[flow] = 0;
    end
    taken_seen[0] = 0;
    taken_seen[1] = 0;
    dropped_seen = 0;
    load_links();
  end

  // Pairs taken at the last edge
  //
  // The receiver counts pairs by side only, and it takes every PDU of a
  // data field at one edge. The sides of the linked groups in a field are
  // therefore solved from the counts, with every member of a group on the
  // group's side and the pairs that no link names on either side. A field
  // whose counts fit no such choice fails, and so does one whose counts fit
  // choices that differ for a group.
  task automatic judge(int taken_after, int taken_before);
    int    groups[$];
    int    counts[$];
    string places[$];
    int    open[$];
    int linked;
    int single;
    int fixed_after;
    int fits;
    int side_of_fit[MAX_OPEN];
    bit agreed[MAX_OPEN];

    foreach (member_next[flow])
      while (member_next[flow] < member_place[flow].size() && member_place[flow][member_next[flow]] < flow_head[flow]) begin
        int group;
        int slot[$];
        group = member_group[flow][member_next[flow]];
        slot = groups.find_first_index(item) with (item == group);
        if (slot.size() == 0) begin
          groups.push_back(group);
          counts.push_back(0);
          places.push_back("");
          slot.push_back(groups.size() - 1);
        end
        counts[slot[0]]++;
        places[slot[0]] = {places[slot[0]], places[slot[0]] == "" ? "" : ", ",
                           $sformatf("%0d", member_place[flow][member_next[flow]])};
        member_next[flow]++;
      end
    if (groups.size() == 0)
      return;

    linked = counts.sum();
    single = taken_after + taken_before - linked;
    if (single < 0) begin
      fail("link", $sformatf("flow %0d: PDUs %s are linked, but %0d of them came out without a pair",
                             group_flow[groups[0]], group_places[groups[0]], -single));
      return;
    end
    fixed_after = 0;
    foreach (groups[index])
      if (group_side[groups[index]] < 0)
        open.push_back(index);
      else if (group_side[groups[index]] == 0)
        fixed_after += counts[index];
    if (open.size() > MAX_OPEN) begin
      fail("link", $sformatf("%0d groups of linked pairs in one data field, more than %0d", open.size(), MAX_OPEN));
      return;
    end

    // Every choice of sides for the open groups, bit set for before
    fits = 0;
    for (int choice = 0; choice < 1 << open.size(); choice++) begin
      int after;
      after = fixed_after;
      foreach (open[index])
        if (!choice[index])
          after += counts[open[index]];
      if (after > taken_after || after + single < taken_after)
        continue;
      foreach (open[index]) begin
        if (fits == 0) begin
          side_of_fit[index] = choice[index];
          agreed[index] = 1;
        end else if (side_of_fit[index] != choice[index]) begin
          agreed[index] = 0;
        end
      end
      fits++;
    end

    if (fits == 0) begin
      int slot;
      slot = 0;
      foreach (groups[index])
        if (group_side[groups[index]] >= 0) begin
          slot = index;
          break;
        end
      fail("link", $sformatf("flow %0d: linked either-or PDUs %s of one write came out on both sides of it: %sthe data field with PDU(s) %s at %0.3f ns held %0d pair(s) with the write after the read and %0d before it",
                             group_flow[groups[slot]], group_places[groups[slot]], group_where[groups[slot]], places[slot],
                             $realtime, taken_after, taken_before));
      return;
    end
    foreach (open[index]) begin
      int group;
      group = groups[open[index]];
      if (!agreed[index]) begin
        fail("link", $sformatf("flow %0d: the side of linked either-or PDUs %s cannot be told from the other pairs of their data field at %0.3f ns (%0d after the read, %0d before it)",
                               group_flow[group], group_places[group], $realtime, taken_after, taken_before));
        return;
      end
      group_side[group] = side_of_fit[index];
      group_where[group] = $sformatf("PDU(s) %s with the write %s the read at %0.3f ns, and ", places[open[index]],
                                     side_name(side_of_fit[index]), $realtime);
    end
    members_judged += linked;
    if (members_judged == members_total) begin
      int after[$];
      after = group_side.find(item) with (item == 0);
      $display("INFO link: every group of linked pairs came out on one side of its write, %0d after the read and %0d before it",
               after.size(), group_side.size() - after.size());
    end
  endtask

  // Sampled at the falling edge, after the receiver's work of the rising one
  always @(negedge clk) begin
    if (dropped_total != dropped_seen) begin
      // PDUs lost at a core reset leave the receiver without a side for them
      dropped_seen = dropped_total;
      foreach (member_next[flow])
        while (member_next[flow] < member_place[flow].size() && member_place[flow][member_next[flow]] < flow_head[flow])
          member_next[flow]++;
    end else if (flow_head != head_seen) begin
      judge(either_taken[0] - taken_seen[0], either_taken[1] - taken_seen[1]);
    end
    head_seen = flow_head;
    taken_seen = either_taken;
  end

endmodule

bind gse_receiver either_link u_either_link (
  .clk           (clk),
  .flow_head     (flow_head),
  .either_taken  (either_taken),
  .dropped_total (dropped_total)
);
