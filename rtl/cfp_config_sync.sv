// ===========================================================================
// cfp_config_sync.sv: configuration and status crossings, configuration bus
// ===========================================================================
module cfp_config_sync
  import cfp_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        commit_request,
  input  config_t     commit_data,
  output logic        commit_ack,
  output logic        core_ready_sync,
  input  logic        status_request,
  output logic        status_ack,
  output status_t     status_data,
  output logic        status_fresh,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_rst_n,
  input  logic        cg_test,
  input  logic        cg_scan,
  input  logic        load_allowed,
  input  status_t     status,
  output config_bus_t config_bus,
  output logic        core_ready,
  output logic        load_pending
);

  // ---------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------
  logic load_request;
  logic snapshot_request;
  logic load_ack;
  logic snapshot_ack;

  cfp_sync #(.WIDTH(1)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (load_request)
  );

  // The status request's synchronizer has no reset, so the status handshake
  // goes on through a core reset.
  cfp_sync #(.WIDTH(1), .RESET(1'b0)) u_status_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (snapshot_request)
  );

  cfp_sync #(.WIDTH(3)) u_register_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     ({snapshot_ack, core_ready, load_ack}),
    .q     ({status_ack, core_ready_sync, commit_ack})
  );

  // ---------------------------------------------------------------------
  // Settling time after the core reset
  // ---------------------------------------------------------------------
  // Nothing is loaded for seven cycles after rst_n rises. The register side
  // may still act on an acknowledge that the reset cut short, and it must
  // have finished doing so first.
  logic [2:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Configuration load
  // ---------------------------------------------------------------------
  // A load sends the committed set to the units in CONFIG_WORDS words on
  // consecutive cycles, each unit keeping the words it uses. The acknowledge
  // rises with the first word but falls only after the last, so the
  // committed set stays frozen, also after an hresetn, until the units hold
  // it. The load stays pending until the last word has been taken.
  logic        requested;
  logic        load;
  logic        send;
  logic        sending;
  logic        delivering;
  logic        repeating;
  logic [2:0]  send_address;
  logic        bus_valid;
  logic [2:0]  bus_address;
  logic [15:0] bus_data;
  logic        bus_clock;

  assign requested    = load_request && !load_ack;
  assign load         = settled && requested && load_allowed;
  assign send         = load || sending;
  assign load_pending = requested || sending || delivering;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ack   <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      load_ack   <= (load_request || sending || delivering) && (load_ack || load);
      core_ready <= core_ready || load;
    end
  end

  // In test_mode, with every gate open, the bus repeats all words, so that
  // the units' copies still follow the committed set.
  assign repeating = send || cg_scan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      delivering   <= 1'b0;
      send_address <= '0;
      bus_valid    <= 1'b0;
    end else begin
      sending      <= send && (send_address != 3'(CONFIG_WORDS - 1));
      delivering   <= send;
      send_address <= repeating ? send_address + 3'd1 : 3'd0;
      bus_valid    <= repeating;
    end
  end

  cfp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (repeating),
    .test_enable (cg_test),
    .gclk        (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_address <= send_address;
    bus_data    <= config_word(commit_data, send_address);
  end

  assign config_bus = '{valid: bus_valid, address: bus_address, data: bus_data};

  // ---------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------
  // The core side of the status handshake has no reset. It keeps answering
  // through a core reset, so snapshots show the reset, and an acknowledge is
  // never withdrawn while the register side may be taking the data. The
  // register side holds its request low during hresetn and the settle time,
  // which flushes these flops after power-up.
  logic       capture;
  logic       fresh;
  logic       snapshot_clock;
  logic       running;
  logic       running_last;
  logic       reset_began;
  logic [1:0] began_before;
  logic       quiet;
  logic       checking;
  logic [2:0] check_count;
  logic       check_end;
  logic       retake;
  logic       check_failed;

  // No timing check bounds how late the assertion of a core reset reaches
  // the counts, the mark and their clear-to-output paths, so a capture near
  // it can hold a mix of old and reset values. A capture waits until the
  // synchronized raw reset has not fallen on the last three edges, and is
  // held back for five cycles and taken again if it falls on the capture
  // edge or the four after it.
  cfp_sync #(.WIDTH(1), .RESET(1'b0)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (raw_rst_n),
    .q     (running)
  );

  assign reset_began  = running_last && !running;
  assign quiet        = !reset_began && !(|began_before);
  assign check_end    = checking && (check_count == 3'd4);
  assign check_failed = retake || reset_began;
  assign capture      = snapshot_request && !snapshot_ack && quiet &&
                        (!checking || (check_end && check_failed));

  always_ff @(posedge clk) begin
    running_last <= running;
    began_before <= {began_before[0], reset_began};
    checking     <= snapshot_request && !snapshot_ack && (capture || (checking && !check_end));
    check_count  <= capture ? 3'd0 : check_count + 3'd1;
    retake       <= !capture && (retake || reset_began);
    snapshot_ack <= snapshot_request && (snapshot_ack || (check_end && !check_failed));
  end

  // Snapshots taken in a core reset and the first one after it are marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else begin
      fresh <= fresh && !capture;
    end
  end

  // The snapshot has no reset, so its gate opens for scan only, not during
  // a core reset.
  cfp_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (cg_scan),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    status_data  <= status;
    status_fresh <= fresh;
  end

endmodule
