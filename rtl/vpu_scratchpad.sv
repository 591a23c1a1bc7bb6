// Scratchpad banks and arbitration

module vpu_scratchpad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   cmd_valid,
  input  logic [1:0]   cmd_write,
  input  logic [1:0]   cmd_stream,
  input  logic [1:0]   cmd_rmw,
  input  logic [5:0]   cmd_index0,
  input  logic [5:0]   cmd_index1,
  input  logic [7:0]   cmd_lanes0,
  input  logic [7:0]   cmd_lanes1,
  output logic [1:0]   spad_starved,
  input  logic         st_valid,
  input  logic [255:0] st_data,
  output logic         row_valid,
  output logic [255:0] row_data,
  input  logic         lwr_valid,
  input  logic [6:0]   lwr_row,
  input  logic [255:0] lwr_data,
  output logic         lwr_grant,
  input  logic         srd_valid,
  input  logic [6:0]   srd_row,
  output logic         srd_grant,
  output logic         srd_data_valid,
  output logic [255:0] srd_data
);

  logic [5:0] cmd_index [2];
  logic [7:0] cmd_lanes [2];

  assign cmd_index[0] = cmd_index0;
  assign cmd_index[1] = cmd_index1;
  assign cmd_lanes[0] = cmd_lanes0;
  assign cmd_lanes[1] = cmd_lanes1;

  // Register store data
  logic         store_clk;
  logic         write_data_clk;
  logic [255:0] store_row;
  logic [255:0] write_row;
  logic         store_loaded;

  vpu_clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (st_valid),
    .test_enable (test_enable),
    .clk_out     (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_row <= st_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_loaded <= 1'b0;
    end else begin
      store_loaded <= st_valid;
    end
  end

  vpu_clock_gate u_write_data_gate (
    .clk_in      (clk),
    .enable      (store_loaded),
    .test_enable (test_enable),
    .clk_out     (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_row <= store_row;
  end

  // Arbitrate engine requests per bank
  logic [1:0] load_request;
  logic [1:0] store_request;
  logic [1:0] sequencer_busy;
  logic [1:0] load_win;
  logic [1:0] store_win;
  logic [1:0] prefer_store;
  logic [1:0] rmw_hold [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_arbiter
    assign load_request[bank] = lwr_valid && lwr_row[0] == 1'(bank);
    assign store_request[bank] = srd_valid && srd_row[0] == 1'(bank);

    // An RMW read reserves the bank until its write, so engines stay off
    // it in between and cannot disturb the merged row
    assign sequencer_busy[bank] = cmd_valid[bank] || rmw_hold[bank] != 2'b00;

    assign load_win[bank] = !sequencer_busy[bank] && load_request[bank] && !(store_request[bank] && prefer_store[bank]);
    assign store_win[bank] = !sequencer_busy[bank] && store_request[bank] && !(load_request[bank] && !prefer_store[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rmw_hold[bank] <= 2'b00;
        prefer_store[bank] <= 1'b0;
      end else begin
        rmw_hold[bank] <= {rmw_hold[bank][0], cmd_valid[bank] && cmd_rmw[bank]};
        if (load_request[bank] && store_request[bank] && !sequencer_busy[bank]) begin
          prefer_store[bank] <= !prefer_store[bank];
        end
      end
    end
  end

  assign lwr_grant = |load_win;
  assign srd_grant = |store_win;

  // Flag starved banks
  logic [1:0] load_wait;
  logic [1:0] store_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !lwr_valid || lwr_grant) begin
      load_wait <= 2'd0;
    end else if (load_wait != 2'd3) begin
      load_wait <= load_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !srd_valid || srd_grant) begin
      store_wait <= 2'd0;
    end else if (store_wait != 2'd3) begin
      store_wait <= store_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spad_starved <= 2'b00;
    end else begin
      spad_starved <= (load_request & ~load_win & {2{load_wait == 2'd3}}) | (store_request & ~store_win & {2{store_wait == 2'd3}});
    end
  end

  // Drive bank pins and register read rows
  logic [255:0] bank_out [2];
  logic [1:0]   read_pending;
  logic [1:0]   stream_pending;
  logic [1:0]   store_pending;
  logic [1:0]   stream_out;
  logic [1:0]   store_out;

  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [5:0]   bank_index [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [255:0] merged;
    logic         out_clk;
    logic [255:0] out_row;

    for (genvar lane = 0; lane < 8; lane++) begin : gen_merge
      assign merged[32*lane +: 32] = cmd_lanes[bank][lane] ? write_row[32*lane +: 32] : bank_out[bank][32*lane +: 32];
    end

    // Keep the bank idle while the chains shift, so that the shifted
    // command and engine bits neither read nor write it
    assign bank_enable[bank] = (cmd_valid[bank] || load_win[bank] || store_win[bank]) && !test_enable;
    assign bank_write[bank] = (cmd_valid[bank] ? cmd_write[bank] : load_win[bank]) && !test_enable;
    assign bank_index[bank] = cmd_valid[bank] ? cmd_index[bank] : load_win[bank] ? lwr_row[6:1] : srd_row[6:1];
    assign bank_write_data[bank] = cmd_valid[bank] ? merged : lwr_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[bank] <= 1'b0;
        stream_pending[bank] <= 1'b0;
        store_pending[bank] <= 1'b0;
        stream_out[bank] <= 1'b0;
        store_out[bank] <= 1'b0;
      end else begin
        read_pending[bank] <= bank_enable[bank] && !bank_write[bank];
        stream_pending[bank] <= cmd_valid[bank] && cmd_stream[bank];
        store_pending[bank] <= store_win[bank];
        stream_out[bank] <= stream_pending[bank];
        store_out[bank] <= store_pending[bank];
      end
    end

    vpu_clock_gate u_out_gate (
      .clk_in      (clk),
      .enable      (read_pending[bank]),
      .test_enable (test_enable),
      .clk_out     (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_row <= bank_read_data[bank];
    end

    assign bank_out[bank] = out_row;
  end

  // Gate each bank's clock with its enable. The gates are open in shift, and
  // the bank then ignores each edge because ce_in is low.
  logic bank0_clk;
  logic bank1_clk;

  vpu_clock_gate u_bank_gate0 (
    .clk_in      (clk),
    .enable      (bank_enable[0]),
    .test_enable (test_enable),
    .clk_out     (bank0_clk)
  );

  vpu_clock_gate u_bank_gate1 (
    .clk_in      (clk),
    .enable      (bank_enable[1]),
    .test_enable (test_enable),
    .clk_out     (bank1_clk)
  );

  vpu_spad_ram u_bank0 (
    .clk        (bank0_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .index      (bank_index[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  vpu_spad_ram u_bank1 (
    .clk        (bank1_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .index      (bank_index[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // Return rows
  assign row_valid = |stream_out;
  assign row_data = stream_out[1] ? bank_out[1] : bank_out[0];
  assign srd_data_valid = |store_out;
  assign srd_data = store_out[1] ? bank_out[1] : bank_out[0];

endmodule
