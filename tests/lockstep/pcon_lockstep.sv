// Lockstep of the current RTL against a release

`timescale 1ns / 1ps

module pcon (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_control,
  input  logic        rx_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [63:0] tx_chars,
  output logic        tx_valid,
  input  logic        tx_ready,

  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [19:0] scan_in_core,
  output logic [19:0] scan_out_core,
  input  logic [7:0]  scan_in_link,
  output logic [7:0]  scan_out_link
);

  // Current RTL, which the bench sees
  current_pcon u_current (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .rx_data       (rx_data),
    .rx_control    (rx_control),
    .rx_valid      (rx_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .tx_chars      (tx_chars),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in_core  (scan_in_core),
    .scan_out_core (scan_out_core),
    .scan_in_link  (scan_in_link),
    .scan_out_link (scan_out_link)
  );

  // Reference RTL on the same inputs
  logic [31:0] reference_cfg_rsp_data;
  logic        reference_cfg_rsp_valid;
  logic [63:0] reference_tx_chars;
  logic        reference_tx_valid;
  logic [19:0] reference_scan_out_core;
  logic [7:0]  reference_scan_out_link;

  reference_pcon u_reference (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .rx_data       (rx_data),
    .rx_control    (rx_control),
    .rx_valid      (rx_valid),
    .cfg_rsp_data  (reference_cfg_rsp_data),
    .cfg_rsp_valid (reference_cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .tx_chars      (reference_tx_chars),
    .tx_valid      (reference_tx_valid),
    .tx_ready      (tx_ready),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in_core  (scan_in_core),
    .scan_out_core (reference_scan_out_core),
    .scan_in_link  (scan_in_link),
    .scan_out_link (reference_scan_out_link)
  );

  // Compared cycles and mismatches
  typedef enum int {
    TX_VALID,
    TX_CHARS,
    CFG_RSP_VALID,
    CFG_RSP_DATA,
    SCAN_OUT_CORE,
    SCAN_OUT_LINK,
    REFRAMER_GATE,
    EAST_PACKETS,
    EAST_LINE_LATENCY,
    EAST_ISLAND_WAIT,
    EAST_VIDEO_LAG,
    PORTS
  } port_t;

  string  port_name [PORTS] = '{"tx_valid", "tx_chars", "cfg_rsp_valid", "cfg_rsp_data", "scan_out_core",
                                "scan_out_link", "reframer_gate", "east_packets", "east_line_latency",
                                "east_island_wait", "east_video_lag"};
  longint compared [PORTS] = '{default: 0};
  longint mismatches [PORTS] = '{default: 0};
  logic   core_started = 1'b0;
  logic   link_started = 1'b0;

  // Count one compared cycle and report the first mismatch of each port
  task automatic compare(input port_t port, input logic [63:0] current, input logic [63:0] reference);
    compared[port]++;
    if (current != reference) begin
      if (mismatches[port] == 0)
        $display("lockstep: %0t first mismatch on %s, current %0h, reference %0h", $time, port_name[port], current,
                 reference);
      mismatches[port]++;
    end
  endtask

  // Count one checked value against its limit, reported as a mismatch of the value and the limit
  task automatic limit(input port_t port, input longint value, input longint most);
    compare(port, 64'(value > most ? value : 0), 64'(0));
  endtask

  // East port after video starts. Payload moves between super blocks and island parts go ahead of video, so the
  // groups are compared by kind in content and order, and their timing against what the specification promises.
  localparam int SUPER_BLOCK_GROUPS = 511;
  localparam int ISLAND_WAIT_READY = 520;
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_SETTLE_READY = 1100;
  localparam int VIDEO_LAG_GROUPS = 12;
  localparam int STOP_DRAIN_CYCLES = 64;

  int          line_jitter_cycles = 0;
  logic        stream_seen = 1'b0;
  int          position = 0;
  longint      cycle = 0;
  longint      ready_count = 0;
  longint      settled_ready = 0;
  int          low_run = 0;
  logic [383:0] current_queue [4][$];
  logic [383:0] reference_queue [4][$];
  logic [383:0] current_packet;
  logic [383:0] reference_packet;
  longint      current_line_starts [$];
  longint      reference_line_starts [$];
  longint      current_latency [$];
  longint      reference_latency [$];
  longint      island_since = -1;
  longint      current_sent = 0;
  longint      reference_sent = 0;
  longint      flush_at = -1;
  longint      cut_groups = 0;

  initial void'($value$plusargs("line_jitter_cycles=%d", line_jitter_cycles));

  function automatic logic payload_position(input int place);
    return (place >= 1 && place <= 125) || (place >= 129 && place <= 253) || (place >= 256 && place <= 380) ||
           (place >= 384 && place <= 508);
  endfunction

  // Queue a payload group of one copy by kind, island parts as whole packets; a kind that no group has counts as a
  // mismatch. ACR packets are left out, because an ACR result that waits may be replaced by the next one, and the
  // bench checks each against the model. Returns the video groups and island parts that the group completes.
  function automatic int queue_group(input logic [63:0] group, ref logic [383:0] packet,
                                     ref logic [383:0] queue [4][$]);
    if (group[3:0] > 4'd3) begin
      compared[EAST_PACKETS]++;
      if (mismatches[EAST_PACKETS] == 0)
        $display("lockstep: %0t first mismatch on east_packets, payload group %0h of no kind", $time, group);
      mismatches[EAST_PACKETS]++;
      return 0;
    end
    if (group[3:0] == 4'd1 || group[3:0] == 4'd2) begin
      queue[group[3:0]].push_back(384'(group));
      return group[3:0] == 4'd1 ? 1 : 0;
    end
    if (group[3:0] == 4'd3) begin
      packet[64 * group[6:4] +: 64] = group;
      if (group[6:4] == 3'd5 && packet[23:16] != 8'h01) begin
        queue[3].push_back(packet);
        return 6;
      end
    end
    return 0;
  endfunction

  // Compare the queued groups and packets of each kind in order
  task automatic match_groups();
    for (int kind = 1; kind < 4; kind++) begin
      while (current_queue[kind].size() != 0 && reference_queue[kind].size() != 0) begin
        logic [383:0] current;
        logic [383:0] reference;
        current = current_queue[kind].pop_front();
        reference = reference_queue[kind].pop_front();
        compared[EAST_PACKETS]++;
        if (current != reference) begin
          if (mismatches[EAST_PACKETS] == 0)
            $display("lockstep: %0t first mismatch on east_packets, kind %0d, current %0h, reference %0h", $time,
                     kind, current, reference);
          mismatches[EAST_PACKETS]++;
        end
      end
    end
  endtask

  // Take a line group's latency from its own copy's line start, unless a hold came shortly before either end. A
  // line start that falls within a hold's settling time is stored as a negative cycle.
  task automatic line_sent(ref longint starts [$], ref longint latency [$]);
    longint start;
    if (starts.size() == 0) return;
    start = starts.pop_front();
    latency.push_back(start >= 0 && ready_count >= settled_ready ? cycle - start : -1);
  endtask

  task automatic match_latency();
    while (current_latency.size() != 0 && reference_latency.size() != 0) begin
      longint current;
      longint reference;
      current = current_latency.pop_front();
      reference = reference_latency.pop_front();
      if (current >= 0 && reference >= 0)
        limit(EAST_LINE_LATENCY, current - reference, line_jitter_cycles);
    end
  endtask

  always @(negedge clk_core) begin
    int sent;
    if (!rst_core_n) begin
      position = 0;
      current_line_starts.delete();
      reference_line_starts.delete();
      island_since = -1;
    end else if (core_started) begin
      cycle++;

      // Note the line starts of each copy, and forget them when its video stops. A stop may cut the two copies'
      // frames at different groups, because the current RTL holds video back and can begin a frame a super block
      // earlier, so the line and video groups that neither copy can match once both pipelines have drained are
      // dropped from the comparison and counted apart.
      if (u_current.video_stop) current_line_starts.delete();
      if (u_reference.video_stop) reference_line_starts.delete();
      if (u_current.video_stop || u_reference.video_stop) flush_at = cycle + STOP_DRAIN_CYCLES;
      if (cycle == flush_at) begin
        match_groups();
        match_latency();
        for (int kind = 1; kind < 3; kind++) begin
          cut_groups += current_queue[kind].size() + reference_queue[kind].size();
          current_queue[kind].delete();
          reference_queue[kind].delete();
        end
        current_latency.delete();
        reference_latency.delete();
      end
      // Leave lines and islands of the next 1,100 ready cycles untimed after a hold
      low_run = tx_ready ? 0 : low_run + 1;
      if (low_run > HOLD_CYCLES) settled_ready = ready_count + HOLD_SETTLE_READY;
      if (tx_ready) ready_count++;
      if (u_current.line_valid) current_line_starts.push_back(ready_count >= settled_ready ? cycle : -1);
      if (u_reference.line_valid) reference_line_starts.push_back(ready_count >= settled_ready ? cycle : -1);

      // Time the current copy's island packets from the offer of part 0
      if (u_current.island_valid && u_current.island_part[6:4] == 3'd0 && island_since < 0)
        island_since = ready_count;
      if (low_run > HOLD_CYCLES) island_since = -1;

      if (u_current.video_request || u_reference.video_request || u_current.video_active ||
          u_reference.video_active || u_current.island_valid || u_reference.island_valid)
        stream_seen = 1'b1;

      // Compare at every payload transfer, and after video starts also the start group at every start position
      if (position == 0 && stream_seen)
        compare(TX_CHARS, tx_chars, reference_tx_chars);
      if (tx_ready && tx_valid && reference_tx_valid) begin
        if (payload_position(position)) begin
          compared[EAST_PACKETS]++;
          sent = queue_group(tx_chars, current_packet, current_queue);
          if (stream_seen) current_sent += sent;
          sent = queue_group(reference_tx_chars, reference_packet, reference_queue);
          if (stream_seen) reference_sent += sent;
          match_groups();
          if (tx_chars[3:0] == 4'd2) line_sent(current_line_starts, current_latency);
          if (reference_tx_chars[3:0] == 4'd2) line_sent(reference_line_starts, reference_latency);
          match_latency();
          if (tx_chars[3:0] == 4'd3 && tx_chars[6:4] == 3'd0) begin
            if (island_since >= 0 && ready_count >= settled_ready)
              limit(EAST_ISLAND_WAIT, ready_count - island_since, ISLAND_WAIT_READY);
            island_since = -1;
          end
        end
        position = position == SUPER_BLOCK_GROUPS - 1 ? 0 : position + 1;
      end

      // Video and island groups that release 1.0 has sent beyond the current copy while the fill is high
      if (stream_seen && u_current.fill_high)
        limit(EAST_VIDEO_LAG, reference_sent - current_sent, VIDEO_LAG_GROUPS);
    end
  end

  // Sample on the falling edge, which is race free in every simulator. The outputs leave registers, so a falling
  // edge sees what the bench takes at the next rising edge. Cycles ahead of the power-up reset are skipped, because
  // both copies show only the simulator's start values there.
  always @(negedge clk_core) begin
    if (!rst_core_n) core_started = 1'b1;
    if (core_started) begin
      compare(TX_VALID, 64'(tx_valid), 64'(reference_tx_valid));
      if (!stream_seen)
        compare(TX_CHARS, tx_chars, reference_tx_chars);
      compare(SCAN_OUT_CORE, 64'(scan_out_core), 64'(reference_scan_out_core));
      // Not a port: the re-framer gate at the clock root passes an edge only where the audio unit gate, under which
      // it hung in release 1.0, would also pass one, so its enable must imply the unit gate's in every cycle
      compare(REFRAMER_GATE, 64'(u_current.u_audio.reframer_enable_q && !u_current.u_audio.gate_enable_q), 64'(0));
    end
  end

  // Compare response data only while both copies offer a response, since it is undefined otherwise
  always @(negedge clk_link) begin
    if (!rst_link_n) link_started = 1'b1;
    if (link_started) begin
      compare(CFG_RSP_VALID, 64'(cfg_rsp_valid), 64'(reference_cfg_rsp_valid));
      if (cfg_rsp_valid && reference_cfg_rsp_valid)
        compare(CFG_RSP_DATA, 64'(cfg_rsp_data), 64'(reference_cfg_rsp_data));
      compare(SCAN_OUT_LINK, 64'(scan_out_link), 64'(reference_scan_out_link));
    end
  end

  // Print the summary. A group left in a queue of one copy has no partner in the other, and counts as a mismatch.
  final begin
    string  line;
    longint total;
    for (int kind = 1; kind < 4; kind++) begin
      if (current_queue[kind].size() + reference_queue[kind].size() != 0 && mismatches[EAST_PACKETS] == 0)
        $display("lockstep: first mismatch on east_packets, %0d groups of kind %0d of the current copy and %0d %s",
                 current_queue[kind].size(), kind, reference_queue[kind].size(), "of the reference left unmatched");
      mismatches[EAST_PACKETS] += current_queue[kind].size() + reference_queue[kind].size();
    end
    $display("lockstep: %0d line and video groups of one copy left unmatched at stops and not compared", cut_groups);
    line = "LOCKSTEP compared/mismatches";
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      line = {line, $sformatf(" %s=%0d/%0d", port_name[port], compared[port], mismatches[port])};
      total += mismatches[port];
    end
    $display("%s", line);
    $display("LOCKSTEP %s", total == 0 ? "PASS" : "FAIL");
  end

endmodule
