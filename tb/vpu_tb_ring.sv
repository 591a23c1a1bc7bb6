// Register ring master

`timescale 1ns / 1ps

module vpu_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [47:0] ring_in_frame,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [47:0] ring_out_frame
);

  localparam logic [31:0] ID_VALUE = 32'h56505530;

  localparam int KIND_EXACT = 0;
  localparam int KIND_ACCESS = 1;
  localparam int KIND_PROBE = 2;

  // Hold the settings
  int  out_ready_percent;
  bit  active;
  bit  check_on;
  bit  background_on;
  int  background_gap;
  real clk_period_ns;

  // Queue the frames to send and those the node holds
  logic [47:0] send_frame [$];
  logic [47:0] send_expect [$];
  logic [47:0] send_care [$];
  int          send_kind [$];
  int          send_id [$];
  logic [47:0] held_expect [$];
  logic [47:0] held_care [$];
  int          held_kind [$];
  int          held_id [$];
  realtime     held_accept [$];

  logic [47:0] response [int];
  bit          answered [int];
  bit          lost [int];
  realtime     accepted_at [int];
  int          next_id;
  bit          sending;

  int          errors;
  int          frames_sent;
  int          frames_checked;
  int          frames_lost;
  int          probe_errors;
  int          probe_strict;
  longint      ring_cycle;

  // Track the core reset windows
  realtime     core_fall;
  realtime     core_rise;
  bit          core_seen_low;
  bit          previous_core_rst_n;

  // Track the ring reset
  int          ring_low_cycles;
  bit          ring_was_low;
  logic        out_was_waiting;
  logic [47:0] out_previous;
  logic [31:0] rng_state;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic logic [47:0] request(input logic [7:0] hop, input bit write,
                                          input logic [3:0] register, input logic [31:0] data);
    return {hop, 1'b0, write, 1'b0, 1'b0, register, data};
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("[%0t] RING ERROR %s", $time, text);
    $error("register ring: %s", text);
  endtask

  task automatic seed(input int value);
    rng_state = 32'h7F4A7C15 ^ value;
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endtask

  // Queue a frame with the frame expected back and the bits that must match
  task automatic push(input logic [47:0] frame, input logic [47:0] expect_frame,
                      input logic [47:0] care, input int kind, output int id);
    id = next_id;
    next_id++;
    answered[id] = 1'b0;
    lost[id] = 1'b0;
    send_frame.push_back(frame);
    send_expect.push_back(expect_frame);
    send_care.push_back(care);
    send_kind.push_back(kind);
    send_id.push_back(id);
  endtask

  // Access a register of this node and wait for the answer
  task automatic access(input bit write, input logic [3:0] register, input logic [31:0] data,
                        output bit err, output logic [31:0] read_data, output bit was_lost);
    int id;
    logic [47:0] expect_frame;
    logic [47:0] care;
    expect_frame = {8'h00, 1'b1, write, 1'b0, 1'b0, register, 32'h0};
    care = {8'hFF, 1'b1, 1'b1, 1'b0, 1'b1, 4'hF, 32'h0};
    push(request(8'h00, write, register, data), expect_frame, care, KIND_ACCESS, id);
    while (!answered[id] && !lost[id]) begin
      @(posedge ring_clk);
    end
    was_lost = lost[id];
    err = 1'b0;
    read_data = '0;
    if (!was_lost) begin
      err = response[id][37];
      read_data = response[id][31:0];
    end
    if (!was_lost && write && !err && read_data !== 32'h0) begin
      fail($sformatf("write response to register %0d carries data 0x%08x", register, read_data));
    end
  endtask

  // Send an access without waiting for it
  task automatic post(input bit write, input logic [3:0] register, input logic [31:0] data,
                      output int id);
    push(request(8'h00, write, register, data), {8'h00, 1'b1, write, 1'b0, 1'b0, register, 32'h0},
         {8'hFF, 1'b1, 1'b1, 1'b0, 1'b1, 4'hF, 32'h0}, KIND_ACCESS, id);
  endtask

  // Read ID and check the answer against the core reset windows
  task automatic probe();
    int id;
    push(request(8'h00, 1'b0, 4'd0, 32'h0), {8'h00, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0, 32'h0},
         {8'hFF, 1'b1, 1'b1, 1'b0, 1'b1, 4'hF, 32'h0}, KIND_PROBE, id);
    while (!answered[id] && !lost[id]) begin
      @(posedge ring_clk);
    end
  endtask

  // Send a frame for another node, a passing response or a read of ID
  task automatic random_frame();
    int id;
    int pick;
    logic [47:0] frame;
    logic [7:0] hop;
    pick = int'(next_random() % 3);
    hop = 8'(next_random() % 255) + 8'd1;
    if (pick == 0) begin
      frame = request(hop, 1'(next_random()), 4'(next_random()), next_random());
      push(frame, {hop - 8'd1, frame[39:0]}, '1, KIND_EXACT, id);
    end else if (pick == 1) begin
      frame = {8'(next_random()), 1'b1, 1'(next_random()), 1'(next_random()), 1'b0,
               4'(next_random()), next_random()};
      push(frame, frame, '1, KIND_EXACT, id);
    end else begin
      push(request(8'h00, 1'b0, 4'd0, next_random()), {8'h00, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0, 32'h0},
           {8'hFF, 1'b1, 1'b1, 1'b0, 1'b1, 4'hF, 32'h0}, KIND_PROBE, id);
    end
  endtask

  // Check an answer to a read of ID
  task automatic check_probe(input logic [47:0] frame, input realtime accepted, input realtime now);
    bit reset_overlaps;
    bit fully_inside;
    realtime settle;
    // Allow a refusal from the fall of rst_n until the stretched reset has reached
    // the ring side, 68 clk cycles and three ring cycles after the rise. Demand one
    // for a read taken five ring cycles after the fall and answered before the rise.
    settle = 68.0 * clk_period_ns + 60.0;
    reset_overlaps = core_seen_low && core_fall <= now
                     && (!core_rst_n || core_rise + settle >= accepted);
    fully_inside = core_seen_low && !core_rst_n && accepted >= core_fall + 100.0;
    if (frame[37]) begin
      if (!reset_overlaps) begin
        probe_errors++;
        fail($sformatf("read of ID refused (err = 1) with no core reset near it: frame %012x", frame));
      end
    end else begin
      if (fully_inside) begin
        probe_errors++;
        fail($sformatf("read of ID answered without err during a core reset: frame %012x", frame));
      end
      if (frame[31:0] !== ID_VALUE) begin
        fail($sformatf("ID read 0x%08x", frame[31:0]));
      end
    end
    if (fully_inside) begin
      probe_strict++;
    end
  endtask

  initial begin
    out_ready_percent = 100;
    active = 1'b0;
    check_on = 1'b0;
    background_on = 1'b0;
    background_gap = 4;
    clk_period_ns = 1.176;
    next_id = 0;
    sending = 1'b0;
    errors = 0;
    frames_sent = 0;
    frames_checked = 0;
    frames_lost = 0;
    probe_errors = 0;
    probe_strict = 0;
    ring_cycle = 0;
    core_fall = 0;
    core_rise = 0;
    core_seen_low = 1'b0;
    previous_core_rst_n = 1'b0;
    ring_low_cycles = 0;
    ring_was_low = 1'b0;
    out_was_waiting = 1'b0;
    out_previous = '0;
    rng_state = 32'h2468ACE1;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    ring_out_ready = 1'b0;
  end

  // Time the core reset edges
  always @(core_rst_n) begin
    if (core_rst_n === 1'b0 && previous_core_rst_n === 1'b1) begin
      core_fall = $realtime;
      core_seen_low = 1'b1;
    end
    if (core_rst_n === 1'b1 && previous_core_rst_n === 1'b0) begin
      core_rise = $realtime;
    end
    previous_core_rst_n = core_rst_n;
  end

  // Send the queued frames
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (sending && ring_in_ready === 1'b1) begin
      frames_sent++;
      held_expect.push_back(send_expect.pop_front());
      held_care.push_back(send_care.pop_front());
      held_kind.push_back(send_kind.pop_front());
      held_id.push_back(send_id[0]);
      held_accept.push_back($realtime);
      accepted_at[send_id[0]] = $realtime;
      void'(send_id.pop_front());
      void'(send_frame.pop_front());
      sending = 1'b0;
      ring_in_valid <= 1'b0;
    end
    if (!sending && active && send_frame.size() > 0) begin
      sending = 1'b1;
      ring_in_valid <= 1'b1;
      ring_in_frame <= send_frame[0];
    end
    if (background_on && active && send_frame.size() < 2 && next_random() % background_gap == 0) begin
      random_frame();
    end
  end

  // Receive and check the outgoing frames
  always @(posedge ring_clk) begin
    logic [47:0] expect_frame;
    logic [47:0] care;
    int kind;
    int id;

    if (ring_rst_n !== 1'b1) begin
      ring_low_cycles++;
      ring_was_low = 1'b1;
    end else if (ring_was_low) begin
      // Forget the frames the node held across the reset
      while (held_id.size() > 0) begin
        lost[held_id[0]] = 1'b1;
        frames_lost++;
        void'(held_id.pop_front());
        void'(held_expect.pop_front());
        void'(held_care.pop_front());
        void'(held_kind.pop_front());
        void'(held_accept.pop_front());
      end
      ring_was_low = 1'b0;
      ring_low_cycles = 0;
    end

    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (held_id.size() == 0) begin
        fail($sformatf("frame %012x leaves the node, but none was expected", ring_out_frame));
      end else begin
        expect_frame = held_expect.pop_front();
        care = held_care.pop_front();
        kind = held_kind.pop_front();
        id = held_id.pop_front();
        frames_checked++;
        if ((ring_out_frame & care) !== (expect_frame & care)) begin
          fail($sformatf("frame %012x leaves the node, expected %012x (mask %012x)",
                         ring_out_frame, expect_frame, care));
        end
        if (kind == KIND_PROBE) begin
          check_probe(ring_out_frame, held_accept[0], $realtime);
        end
        void'(held_accept.pop_front());
        response[id] = ring_out_frame;
        answered[id] = 1'b1;
      end
    end

    // Check the outputs are quiet once the reset has been synchronized
    if (check_on && ring_low_cycles >= 5) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_in_ready %b and ring_out_valid %b during a ring reset",
                       ring_in_ready, ring_out_valid));
      end
    end

    // Check that a frame waits unchanged until taken
    if (check_on && ring_rst_n === 1'b1 && out_was_waiting
        && (ring_out_valid !== 1'b1 || ring_out_frame !== out_previous)) begin
      fail("outgoing frame dropped or changed before it was taken");
    end
    out_was_waiting = ring_out_valid === 1'b1 && !ring_out_ready && ring_rst_n === 1'b1;
    out_previous = ring_out_frame;

    ring_out_ready <= active && (next_random() % 100) < out_ready_percent;
  end

endmodule
