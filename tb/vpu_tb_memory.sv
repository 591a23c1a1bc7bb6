// Fill and store channel model

`timescale 1ns / 1ps

module vpu_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [25:0]  fill_req_addr,
  input  logic [3:0]   fill_req_tag,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [3:0]   fill_tag,
  output logic [511:0] fill_data,
  input  logic         store_valid,
  output logic         store_ready,
  input  logic [25:0]  store_addr,
  input  logic [511:0] store_data
);

  localparam int SLOTS = 16;
  localparam int MAX_IN_FLIGHT = 8;

  // Hold the settings
  int  req_ready_percent;
  int  fill_stall_percent;
  int  store_ready_percent;
  int  latency_min;
  int  latency_max;
  int  bogus_percent;
  int  stale_delay_max;
  bit  hold_fills;
  bit  hold_stores;
  bit  active;
  bit  check_on;

  // Hold the memory image and the stored lines
  logic [511:0] image [logic [25:0]];
  bit           stored [logic [25:0]];

  // Track the requests in flight
  bit          slot_busy  [SLOTS];
  bit          slot_stale [SLOTS];
  logic [3:0]  slot_tag   [SLOTS];
  logic [25:0] slot_addr  [SLOTS];
  longint      slot_due   [SLOTS];

  longint      cycle;
  int          errors;
  int          requests;
  int          fills;
  int          stale_fills;
  int          bogus_fills;
  int          stores;
  int          max_in_flight;
  longint      last_fill_cycle;
  longint      last_activity;

  int          presented;
  int          due [$];
  bit          bogus_prepare;
  bit          previous_rst_n;
  logic [31:0] rng_state;

  // Track the held requests and lines
  logic        req_was_waiting;
  logic [29:0] req_previous;
  logic        store_was_waiting;
  logic [537:0] store_previous;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int span(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int find_tag(input logic [3:0] tag);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot] && slot_tag[slot] == tag) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int live_requests();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot] && !slot_stale[slot]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("[%0t] MEMORY ERROR %s", $time, text);
    $error("memory channel: %s", text);
  endtask

  task automatic seed(input int value);
    rng_state = 32'h9E3779B9 ^ value;
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endtask

  task automatic add_line(input logic [25:0] address, input logic [511:0] data);
    image[address] = data;
  endtask

  // Drop everything in flight under both resets
  task automatic clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    presented = -1;
    bogus_prepare = 1'b0;
    fill_valid <= 1'b0;
    fill_req_ready <= 1'b0;
    store_ready <= 1'b0;
    req_was_waiting = 1'b0;
    store_was_waiting = 1'b0;
  endtask

  initial begin
    req_ready_percent = 100;
    fill_stall_percent = 0;
    store_ready_percent = 100;
    latency_min = 4;
    latency_max = 20;
    bogus_percent = 0;
    stale_delay_max = 150;
    hold_fills = 1'b0;
    hold_stores = 1'b0;
    active = 1'b0;
    check_on = 1'b0;
    cycle = 0;
    errors = 0;
    requests = 0;
    fills = 0;
    stale_fills = 0;
    bogus_fills = 0;
    stores = 0;
    max_in_flight = 0;
    last_fill_cycle = 0;
    last_activity = 0;
    presented = -1;
    bogus_prepare = 1'b0;
    previous_rst_n = 1'b0;
    rng_state = 32'h12345678;
    req_was_waiting = 1'b0;
    req_previous = '0;
    store_was_waiting = 1'b0;
    store_previous = '0;
    fill_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_tag = '0;
    fill_data = '0;
    store_ready = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
      slot_stale[slot] = 1'b0;
      slot_tag[slot] = '0;
      slot_addr[slot] = '0;
      slot_due[slot] = 0;
    end
  end

  always @(posedge clk) begin
    int slot;
    logic [3:0] tag;
    bit found;

    cycle <= cycle + 1;
    due.delete();

    // Mark requests stale on a core reset
    if (previous_rst_n && !rst_n) begin
      for (int index = 0; index < SLOTS; index++) begin
        if (slot_busy[index] && !slot_stale[index]) begin
          slot_stale[index] = 1'b1;
          slot_due[index] = cycle + longint'(span(0, stale_delay_max));
        end
      end
    end
    previous_rst_n = rst_n;

    // Accept a fill request
    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      requests++;
      last_activity = cycle;
      if (find_tag(fill_req_tag) >= 0) begin
        fail($sformatf("request for line 0x%07x reuses tag %0d, which is still in flight",
                       fill_req_addr, fill_req_tag));
      end else begin
        slot = -1;
        for (int index = 0; index < SLOTS; index++) begin
          if (!slot_busy[index] && slot < 0) begin
            slot = index;
          end
        end
        slot_busy[slot] = 1'b1;
        slot_stale[slot] = 1'b0;
        slot_tag[slot] = fill_req_tag;
        slot_addr[slot] = fill_req_addr;
        slot_due[slot] = cycle + longint'(span(latency_min, latency_max));
      end
      if (!image.exists(fill_req_addr)) begin
        fail($sformatf("fill request for line 0x%07x, which the case never wrote", fill_req_addr));
      end
      if (live_requests() > MAX_IN_FLIGHT) begin
        fail($sformatf("%0d fill requests in flight", live_requests()));
      end
      if (live_requests() > max_in_flight) begin
        max_in_flight = live_requests();
      end
    end

    // Complete the presented fill line
    if (fill_valid && fill_ready === 1'b1) begin
      last_activity = cycle;
      if (presented >= 0) begin
        if (slot_stale[presented]) begin
          stale_fills++;
        end else begin
          fills++;
          last_fill_cycle = cycle;
        end
        slot_busy[presented] = 1'b0;
      end else begin
        bogus_fills++;
      end
      presented = -1;
      bogus_prepare = 1'b0;
      fill_valid <= 1'b0;
    end

    // Take a line from the store channel
    if (store_valid === 1'b1 && store_ready) begin
      stores++;
      last_activity = cycle;
      image[store_addr] = store_data;
      stored[store_addr] = 1'b1;
    end

    // Present a due line, or a line with a tag that nobody uses
    if (active && !(fill_valid && fill_ready !== 1'b1)) begin
      if (bogus_prepare) begin
        found = 1'b0;
        tag = 4'(next_random());
        for (int step = 0; step < 16 && !found; step++) begin
          if (find_tag(tag) < 0) begin
            found = 1'b1;
          end else begin
            tag = tag + 4'd1;
          end
        end
        if (found) begin
          fill_valid <= 1'b1;
          fill_tag <= tag;
          fill_data <= {16{next_random()}};
          presented = -1;
        end else begin
          bogus_prepare = 1'b0;
        end
      end else if (!hold_fills && !chance(fill_stall_percent)) begin
        for (int index = 0; index < SLOTS; index++) begin
          if (slot_busy[index] && slot_due[index] <= cycle) begin
            due.push_back(index);
          end
        end
        if (due.size() > 0) begin
          slot = due[next_random() % due.size()];
          presented = slot;
          fill_valid <= 1'b1;
          fill_tag <= slot_tag[slot];
          fill_data <= image.exists(slot_addr[slot]) ? image[slot_addr[slot]] : '0;
        end else if (chance(bogus_percent)) begin
          bogus_prepare = 1'b1;
        end
      end
    end

    // Draw the readies
    // Hold requests off while a foreign tag is chosen and shown, so that no new
    // request can take that tag before the line is gone.
    fill_req_ready <= active && !bogus_prepare && chance(req_ready_percent);
    store_ready <= active && !hold_stores && chance(store_ready_percent);

    // Check that requests and lines wait unchanged until taken
    if (check_on && rst_n) begin
      if (req_was_waiting && (fill_req_valid !== 1'b1 || {fill_req_addr, fill_req_tag} !== req_previous)) begin
        fail("fill request dropped or changed before it was taken");
      end
      if (store_was_waiting && (store_valid !== 1'b1 || {store_addr, store_data} !== store_previous)) begin
        fail("store line dropped or changed before it was taken");
      end
    end
    req_was_waiting = fill_req_valid === 1'b1 && !fill_req_ready && rst_n;
    req_previous = {fill_req_addr, fill_req_tag};
    store_was_waiting = store_valid === 1'b1 && !store_ready && rst_n;
    store_previous = {store_addr, store_data};
  end

endmodule
