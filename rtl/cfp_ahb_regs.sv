// ===========================================================================
// cfp_ahb_regs.sv: AHB-Lite register file on hclk
// ===========================================================================
module cfp_ahb_regs #(
  parameter int AXIAL_TAPS = 5
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hrst_n,
  input  logic             cg_test,

  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic             hready,
  input  logic [31:0]      hwdata,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  output logic             commit_request,
  output cfp_pkg::config_t commit_data,
  input  logic             commit_ack,
  input  logic             core_ready_sync,

  output logic             status_request,
  input  logic             status_ack,
  input  cfp_pkg::status_t status_data,
  input  logic             status_fresh
);

  import cfp_pkg::*;

  // ---------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_COMMIT      = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_ERROR       = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h018;
  localparam logic [11:0] REG_AXIAL_COEF0 = 12'h020;
  localparam logic [11:0] REG_AXIAL_COEF1 = 12'h024;
  localparam logic [11:0] REG_AXIAL_COEF2 = 12'h028;
  localparam logic [11:0] REG_AXIAL_COEF3 = 12'h02C;
  localparam logic [11:0] REG_LAT_W0      = 12'h040;
  localparam logic [11:0] REG_LAT_W1      = 12'h044;
  localparam logic [11:0] REG_LAT_W2      = 12'h048;
  localparam logic [11:0] REG_PERSIST_W   = 12'h050;
  localparam logic [11:0] REG_POWER_MIN   = 12'h060;
  localparam logic [11:0] REG_VAR_MAX     = 12'h064;
  localparam logic [11:0] REG_WALL_MIN    = 12'h068;
  localparam logic [11:0] REG_BMODE_MAX   = 12'h06C;
  localparam logic [11:0] REG_LINE_LEN    = 12'h070;

  localparam int          HALF          = (AXIAL_TAPS - 1) / 2;
  localparam logic [31:0] ID_VALUE      = {16'h0CF0, 8'(AXIAL_TAPS), 8'h01};
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ    = 2'b11;

  // ---------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------
  localparam logic [7:0] COEF0_DEFAULT = (AXIAL_TAPS == 3) ? 8'd128 : (AXIAL_TAPS == 5) ? 8'd96 : 8'd80;
  localparam logic [7:0] COEF1_DEFAULT = (AXIAL_TAPS == 3) ? 8'd64  : (AXIAL_TAPS == 5) ? 8'd64 : 8'd56;
  localparam logic [7:0] COEF2_DEFAULT = (AXIAL_TAPS == 3) ? 8'd0   : (AXIAL_TAPS == 5) ? 8'd16 : 8'd24;
  localparam logic [7:0] COEF3_DEFAULT = (AXIAL_TAPS == 7) ? 8'd8   : 8'd0;

  localparam config_t DEFAULTS = '{
    color_en:    1'b1,
    persist_en:  1'b1,
    axial_coef0: COEF0_DEFAULT,
    axial_coef1: COEF1_DEFAULT,
    axial_coef2: COEF2_DEFAULT,
    axial_coef3: COEF3_DEFAULT,
    lat_w0:      8'h40,
    lat_w1:      8'h80,
    lat_w2:      8'h40,
    persist_w:   8'h3F,
    power_min:   8'h00,
    var_max:     8'hFF,
    wall_min:    8'h00,
    bmode_max:   16'hFFFF,
    line_len:    10'd512
  };

  // ---------------------------------------------------------------------
  // Address and data phase
  // ---------------------------------------------------------------------
  logic        address_phase;
  logic        access_error;
  logic        data_phase;
  logic        data_write;
  logic        data_error;
  logic [9:0]  data_word;
  logic        write_now;
  logic [11:0] write_offset;
  logic        read_load;
  logic [11:0] read_offset;
  logic [31:0] read_value;

  assign address_phase = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign access_error  = (hsize != 3'd2) || (haddr[1:0] != 2'b00);

  // The capture runs on the raw reset, so a transfer on the first edge after
  // hresetn rises is held with hreadyout low until hrst_n has also risen.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_error <= 1'b0;
      data_word  <= '0;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
    end else if (address_phase) begin
      data_phase <= 1'b1;
      data_write <= hwrite;
      data_error <= access_error;
      data_word  <= haddr[11:2];
      hreadyout  <= !access_error && hrst_n;
      hresp      <= access_error;
    end else if (data_phase && !hreadyout) begin
      hreadyout  <= data_error || hrst_n;
    end else begin
      data_phase <= 1'b0;
      hresp      <= 1'b0;
    end
  end

  assign write_now    = data_phase && hreadyout && data_write && !data_error;
  assign write_offset = {data_word, 2'b00};

  // Read data is taken from the next register state, so a read right after
  // a write sees the written value.
  always_comb begin
    if (address_phase) begin
      read_load   = !hwrite && !access_error && hrst_n;
      read_offset = haddr;
    end else begin
      read_load   = data_phase && !hreadyout && !data_error && !data_write && hrst_n;
      read_offset = {data_word, 2'b00};
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (read_load) begin
      hrdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------
  // Staging set
  // ---------------------------------------------------------------------
  config_t     staging;
  config_t     staging_next;
  logic [9:0]  line_len_value;

  always_comb begin
    if (hwdata < 32'd16) begin
      line_len_value = 10'd16;
    end else if (hwdata > 32'd512) begin
      line_len_value = 10'd512;
    end else begin
      line_len_value = hwdata[9:0];
    end
  end

  always_comb begin
    staging_next = staging;
    if (write_now) begin
      case (write_offset)
        REG_CTRL: begin
          staging_next.color_en   = hwdata[0];
          staging_next.persist_en = hwdata[1];
        end
        REG_AXIAL_COEF0: staging_next.axial_coef0 = hwdata[7:0];
        REG_AXIAL_COEF1: staging_next.axial_coef1 = hwdata[7:0];
        REG_AXIAL_COEF2: begin
          if (HALF >= 2) begin
            staging_next.axial_coef2 = hwdata[7:0];
          end
        end
        REG_AXIAL_COEF3: begin
          if (HALF >= 3) begin
            staging_next.axial_coef3 = hwdata[7:0];
          end
        end
        REG_LAT_W0:      staging_next.lat_w0    = hwdata[7:0];
        REG_LAT_W1:      staging_next.lat_w1    = hwdata[7:0];
        REG_LAT_W2:      staging_next.lat_w2    = hwdata[7:0];
        REG_PERSIST_W:   staging_next.persist_w = hwdata[7:0];
        REG_POWER_MIN:   staging_next.power_min = hwdata[7:0];
        REG_VAR_MAX:     staging_next.var_max   = hwdata[7:0];
        REG_WALL_MIN:    staging_next.wall_min  = hwdata[7:0];
        REG_BMODE_MAX:   staging_next.bmode_max = hwdata[15:0];
        REG_LINE_LEN:    staging_next.line_len  = line_len_value;
        default:         ;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      staging <= DEFAULTS;
    end else begin
      staging <= staging_next;
    end
  end

  // ---------------------------------------------------------------------
  // Settling time after the AHB reset
  // ---------------------------------------------------------------------
  // No handshake starts and the committed set keeps its value for seven
  // cycles after hrst_n rises. An acknowledge that the core raised for a
  // request cut off by the reset has then reached the synchronizer.
  logic [2:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Commit and reload handshake
  // ---------------------------------------------------------------------
  logic    commit_write;
  logic    handshake_idle;
  logic    defaults_due;
  logic    in_flight;
  logic    pending;
  logic    queued;
  logic    request_next;
  logic    defaults_next;
  logic    in_flight_next;
  logic    pending_next;
  logic    queued_next;
  logic    load_defaults;
  logic    load_staging;
  logic    copy;
  logic    copy_defaults;
  logic    request_due;
  logic    committed_clock;

  assign commit_write   = write_now && (write_offset == REG_COMMIT) && hwdata[0];
  assign handshake_idle = !commit_request && !commit_ack && !copy && !request_due;

  // in_flight marks a handshake that carries a commit rather than a reload.
  always_comb begin
    request_next   = commit_request;
    defaults_next  = defaults_due;
    in_flight_next = in_flight;
    pending_next   = pending;
    queued_next    = queued;
    load_defaults  = 1'b0;
    load_staging   = 1'b0;

    if (commit_write) begin
      if (pending) begin
        queued_next = 1'b1;
      end else begin
        pending_next = 1'b1;
      end
    end

    if (commit_request && commit_ack) begin
      request_next = 1'b0;
    end

    if (request_due) begin
      request_next = 1'b1;
    end

    if (handshake_idle && defaults_due) begin
      if (settled) begin
        load_defaults = 1'b1;
        defaults_next = 1'b0;
      end
    end else if (handshake_idle) begin
      if (in_flight && !queued_next) begin
        in_flight_next = 1'b0;
        pending_next   = 1'b0;
      end else if (pending_next) begin
        load_staging   = 1'b1;
        in_flight_next = 1'b1;
        if (in_flight) begin
          queued_next = 1'b0;
        end
      end else if (!core_ready_sync) begin
        request_next = 1'b1;
      end
    end
  end

  // The committed set is copied on the edge after the decision, from one
  // flop, and a commit's request rises on the edge after the copy. An
  // hresetn whose assertion meets either edge clears the flop or the
  // request before the next edge, so a set copied from partly reset flops
  // never reaches the core, and the defaults replace it.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      commit_request <= 1'b0;
      defaults_due   <= 1'b1;
      in_flight      <= 1'b0;
      pending        <= 1'b0;
      queued         <= 1'b0;
      copy           <= 1'b0;
      copy_defaults  <= 1'b0;
      request_due    <= 1'b0;
    end else begin
      commit_request <= request_next;
      defaults_due   <= defaults_next;
      in_flight      <= in_flight_next;
      pending        <= pending_next;
      queued         <= queued_next;
      copy           <= load_defaults || load_staging;
      copy_defaults  <= load_defaults;
      request_due    <= copy && !copy_defaults;
    end
  end

  // Committed set, never reset: it changes only while the handshake is idle.
  cfp_clock_gate u_committed_gate (
    .clk         (hclk),
    .enable      (copy),
    .test_enable (cg_test),
    .gclk        (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    commit_data <= copy_defaults ? DEFAULTS : staging;
  end

  // ---------------------------------------------------------------------
  // Status snapshots
  // ---------------------------------------------------------------------
  status_t    status_view;
  status_t    status_view_next;
  logic       snapshot_take;
  logic       first_snapshot;
  logic       framing_rise;
  logic       prior_rise;
  logic [1:0] error_bits;
  logic [1:0] error_next;

  assign snapshot_take = status_request && status_ack;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_take) begin
      status_request <= 1'b0;
    end else if (!status_ack && settled) begin
      status_request <= 1'b1;
    end
  end

  always_comb begin
    if (status_fresh) begin
      framing_rise = status_data.framing_errors != 8'd0;
      prior_rise   = status_data.prior_errors != 8'd0;
    end else begin
      framing_rise = status_data.framing_errors != status_view.framing_errors;
      prior_rise   = status_data.prior_errors != status_view.prior_errors;
    end
  end

  assign status_view_next = snapshot_take ? status_data : status_view;

  always_comb begin
    error_next = error_bits;
    if (write_now && (write_offset == REG_ERROR)) begin
      error_next = error_next & ~hwdata[1:0];
    end
    if (snapshot_take && !first_snapshot) begin
      error_next = error_next | {prior_rise, framing_rise};
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      status_view    <= '0;
      first_snapshot <= 1'b1;
      error_bits     <= 2'b00;
    end else begin
      status_view    <= status_view_next;
      first_snapshot <= first_snapshot && !snapshot_take;
      error_bits     <= error_next;
    end
  end

  // ---------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (read_offset)
      REG_ID:          read_value       = ID_VALUE;
      REG_CTRL:        read_value[1:0]  = {staging_next.persist_en, staging_next.color_en};
      REG_STATUS:      read_value[3:0]  = {status_view_next.locked, status_view_next.core_ready,
                                           queued_next, pending_next};
      REG_ERROR:       read_value[1:0]  = error_next;
      REG_FRAME_COUNT: read_value[15:0] = status_view_next.frame_count;
      REG_ERROR_COUNT: read_value[15:0] = {status_view_next.prior_errors, status_view_next.framing_errors};
      REG_AXIAL_COEF0: read_value[7:0]  = staging_next.axial_coef0;
      REG_AXIAL_COEF1: read_value[7:0]  = staging_next.axial_coef1;
      REG_AXIAL_COEF2: read_value[7:0]  = staging_next.axial_coef2;
      REG_AXIAL_COEF3: read_value[7:0]  = staging_next.axial_coef3;
      REG_LAT_W0:      read_value[7:0]  = staging_next.lat_w0;
      REG_LAT_W1:      read_value[7:0]  = staging_next.lat_w1;
      REG_LAT_W2:      read_value[7:0]  = staging_next.lat_w2;
      REG_PERSIST_W:   read_value[7:0]  = staging_next.persist_w;
      REG_POWER_MIN:   read_value[7:0]  = staging_next.power_min;
      REG_VAR_MAX:     read_value[7:0]  = staging_next.var_max;
      REG_WALL_MIN:    read_value[7:0]  = staging_next.wall_min;
      REG_BMODE_MAX:   read_value[15:0] = staging_next.bmode_max;
      REG_LINE_LEN:    read_value[9:0]  = staging_next.line_len;
      default:         read_value       = '0;
    endcase
  end

endmodule
