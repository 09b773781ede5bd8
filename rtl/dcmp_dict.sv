// ============================================================================
// dcmp_dict.sv : slot table, stream open table and command decisions
// ============================================================================

module dcmp_dict
  import dcmp_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic            clk,
  input  logic            reset_n,

  // Command beat under parse
  input  logic            cfg_commit,
  input  logic [3:0]      cfg_opcode,
  input  logic [1:0]      cfg_slot,
  input  logic [12:0]     cfg_length,
  input  logic [2:0]      cfg_tid,
  output logic [3:0]      cfg_code,
  output logic            cfg_wait,

  // End of an accepted LOAD packet
  input  logic            load_finish,
  input  logic            load_good,

  // CLOSE leaving the pipeline
  input  logic            close_done,

  // Tables seen by parse and scheduler
  output logic [7:0]      stream_open,
  output logic [7:0][1:0] stream_slot,
  output logic [3:0][12:0] slot_length
);

  logic [3:0]                   loaded_q;
  logic [3:0][12:0]             length_q;
  logic [3:0][3:0]              users_q;
  logic [NUM_STREAMS-1:0]       open_q;
  logic [NUM_STREAMS-1:0][1:0]  binding_q;
  logic [3:0]                   closing_q;
  logic [1:0]                   load_slot_q;

  logic                         stream_valid;
  logic                         stream_is_open;
  logic [1:0]                   bound_slot;

  // ==========================================================================
  // Decision
  // ==========================================================================

  assign stream_valid   = 32'(cfg_tid) < NUM_STREAMS;
  assign stream_is_open = stream_open[cfg_tid];
  assign bound_slot     = stream_slot[cfg_tid];

  always_comb begin
    cfg_code = EVT_BAD_CMD;
    case (cfg_opcode)
      OP_LOAD: begin
        if (users_q[cfg_slot] != 4'd0) begin
          cfg_code = EVT_LOAD_IN_USE;
        end else begin
          cfg_code = EVT_LOAD_OK;
        end
      end
      OP_OPEN: begin
        if (!stream_valid) begin
          cfg_code = EVT_BAD_CMD;
        end else if (stream_is_open) begin
          cfg_code = EVT_OPEN_IS_OPEN;
        end else if (!loaded_q[cfg_slot]) begin
          cfg_code = EVT_OPEN_NO_DICT;
        end else begin
          cfg_code = EVT_OPEN_OK;
        end
      end
      OP_CLOSE: begin
        if (stream_is_open) begin
          cfg_code = EVT_CLOSE_OK;
        end else begin
          cfg_code = EVT_CLOSE_IDLE;
        end
      end
      default: begin
        cfg_code = EVT_BAD_CMD;
      end
    endcase
  end

  // LOAD and OPEN wait while any accepted CLOSE is still in the pipeline
  assign cfg_wait = (closing_q != 4'd0) & ((cfg_opcode == OP_LOAD) | (cfg_opcode == OP_OPEN));

  // ==========================================================================
  // Slot table
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_q    <= '0;
      users_q     <= '0;
      load_slot_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic add;
        logic remove;
        add    = cfg_commit & (cfg_code == EVT_OPEN_OK) & (cfg_slot == 2'(s));
        remove = cfg_commit & (cfg_code == EVT_CLOSE_OK) & (bound_slot == 2'(s));
        if (add & !remove) begin
          users_q[s] <= users_q[s] + 4'd1;
        end else if (remove & !add) begin
          users_q[s] <= users_q[s] - 4'd1;
        end
      end
      if (cfg_commit & (cfg_code == EVT_LOAD_OK)) begin
        loaded_q[cfg_slot] <= 1'b0;
        load_slot_q        <= cfg_slot;
      end
      if (load_finish) begin
        loaded_q[load_slot_q] <= load_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_commit & (cfg_code == EVT_LOAD_OK)) begin
      length_q[cfg_slot] <= cfg_length;
    end
  end

  // ==========================================================================
  // Stream open table and CLOSE in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q    <= '0;
      binding_q <= '0;
      closing_q <= '0;
    end else begin
      for (int w = 0; w < NUM_STREAMS; w++) begin
        if (cfg_commit & (cfg_code == EVT_OPEN_OK) & (cfg_tid == 3'(w))) begin
          open_q[w]    <= 1'b1;
          binding_q[w] <= cfg_slot;
        end
        if (cfg_commit & (cfg_code == EVT_CLOSE_OK) & (cfg_tid == 3'(w))) begin
          open_q[w] <= 1'b0;
        end
      end
      if (cfg_commit & (cfg_code == EVT_CLOSE_OK) & !close_done) begin
        closing_q <= closing_q + 4'd1;
      end else if (close_done & !(cfg_commit & (cfg_code == EVT_CLOSE_OK))) begin
        closing_q <= closing_q - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Table views
  // ==========================================================================

  always_comb begin
    stream_open = '0;
    stream_slot = '0;
    for (int w = 0; w < NUM_STREAMS; w++) begin
      stream_open[w] = open_q[w];
      stream_slot[w] = binding_q[w];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_length[s] = length_q[s];
    end
  end

endmodule
