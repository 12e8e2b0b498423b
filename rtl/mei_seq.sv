// Iteration sequencer: pixel loop, pass and solve handshakes, status figures.
module mei_seq (
  input  logic clk,
  input  logic rst_n,
  input  mei_pkg::cfg_t cfg,

  input  logic run,
  input  logic clear_flags,
  input  logic tile_done,
  output logic inv_busy,
  output logic tile_ready,
  output logic stokes_hold,               // the Stokes banks hold a tile not yet inverted
  output logic auto_start,                // AUTO_RUN starts an inversion in this cycle
  output logic singular,                  // sticky SINGULAR status bit
  output logic [15:0] jrow_latency,
  output logic [15:0] iter_cycles,
  output logic [8:0] pix_done,

  output logic synth_start,
  output logic [7:0] pixel,
  output logic pass_start,
  input  logic first_row,
  input  logic pass_done,

  output logic solver_init,
  output logic solver_update,
  output logic solver_solve,
  input  logic upd_done,
  input  logic upd_converged,
  input  logic solve_done,
  input  logic solve_singular,

  output logic load_valid,
  input  logic load_ready,
  output logic [15:0] load_status         // res_info[15:0]
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PASS,
    UPDATE,
    SOLVE,
    RESULT
  } state_t;

  state_t state;
  logic begin_run;
  logic [4:0] limit;
  logic [4:0] iterations;
  logic at_limit;
  logic last_pixel;
  logic pixel_started;
  logic flag_limit;
  logic flag_singular;
  logic flag_converged;
  logic [15:0] cycle_count;

  // ITERATION LIMIT
  // ITER_LIMIT reads back as written; 0 runs one iteration and values above 20 run 20.
  always_comb begin
    limit = cfg.iter_limit;
    if (cfg.iter_limit == 5'd0) begin
      limit = 5'd1;
    end else if (cfg.iter_limit > 5'(mei_pkg::ITER_MAX)) begin
      limit = 5'(mei_pkg::ITER_MAX);
    end
  end

  assign begin_run = run | (cfg.auto_run & tile_done);
  assign auto_start = (state == IDLE) & cfg.auto_run & tile_done;
  assign at_limit = iterations >= limit;
  assign last_pixel = pixel >= cfg.pix_last;
  assign inv_busy = state != IDLE;
  assign stokes_hold = inv_busy | tile_ready;

  // LOOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pixel <= '0;
      iterations <= '0;
      pixel_started <= 1'b0;
      flag_limit <= 1'b0;
      flag_singular <= 1'b0;
      flag_converged <= 1'b0;
      solver_init <= 1'b0;
      synth_start <= 1'b0;
      pass_start <= 1'b0;
      solver_update <= 1'b0;
      solver_solve <= 1'b0;
      load_valid <= 1'b0;
      pix_done <= '0;
    end else begin
      solver_init <= 1'b0;
      synth_start <= 1'b0;
      pass_start <= 1'b0;
      solver_update <= 1'b0;
      solver_solve <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_run) begin
            pixel <= cfg.pix_first;
            pix_done <= '0;
            solver_init <= 1'b1;
            state <= INIT;
          end
        end

        INIT: begin
          iterations <= 5'd1;
          pixel_started <= 1'b0;
          flag_limit <= 1'b0;
          flag_singular <= 1'b0;
          flag_converged <= 1'b0;
          synth_start <= 1'b1;
          pass_start <= 1'b1;
          state <= PASS;
        end

        PASS: begin
          pixel_started <= 1'b1;
          if (pass_done) begin
            solver_update <= 1'b1;
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (upd_done) begin
            if (upd_converged) begin
              flag_converged <= 1'b1;
              load_valid <= 1'b1;
              state <= RESULT;
            end else if (at_limit) begin
              flag_limit <= 1'b1;
              load_valid <= 1'b1;
              state <= RESULT;
            end else begin
              solver_solve <= 1'b1;
              state <= SOLVE;
            end
          end
        end

        SOLVE: begin
          if (solve_done) begin
            if (solve_singular) begin
              flag_singular <= 1'b1;
              iterations <= iterations + 5'd1;
              if (iterations + 5'd1 >= limit) begin
                flag_limit <= 1'b1;
                load_valid <= 1'b1;
                state <= RESULT;
              end else begin
                solver_solve <= 1'b1;
              end
            end else begin
              iterations <= iterations + 5'd1;
              synth_start <= 1'b1;
              pass_start <= 1'b1;
              state <= PASS;
            end
          end
        end

        RESULT: begin
          if (load_ready) begin
            load_valid <= 1'b0;
            pix_done <= pix_done + 9'd1;
            if (last_pixel) begin
              state <= IDLE;
            end else begin
              pixel <= pixel + 8'd1;
              solver_init <= 1'b1;
              state <= INIT;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign load_status = {flag_limit, flag_singular, flag_converged, iterations, pixel};

  // STATUS FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      singular <= 1'b0;
    end else if (solve_done & solve_singular) begin
      singular <= 1'b1;
    end else if (clear_flags) begin
      singular <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
    end else if ((state == IDLE) & begin_run) begin
      tile_ready <= 1'b0;
    end else if (tile_done) begin
      tile_ready <= 1'b1;
    end
  end

  // FIGURES
  // One counter serves both figures: it reads the cycles since the last start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      jrow_latency <= '0;
      iter_cycles <= '0;
    end else begin
      if (synth_start) begin
        cycle_count <= 16'd1;
      end else if (inv_busy) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (first_row) begin
        jrow_latency <= cycle_count;
      end
      if (synth_start & pixel_started) begin
        iter_cycles <= cycle_count;
      end
    end
  end

endmodule
