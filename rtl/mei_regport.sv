// Register port: clk_reg front end and the core side of the four-phase handshake.
module mei_regport (
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,               // core reset on its way: no new access
  output logic access,                    // one access, voted from the three accept flops
  output logic access_we,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [2:0] copy_we,             // write strobe of each configuration copy
  input  logic [31:0] access_rdata
);

  // FRONT END (clk_reg)
  logic req_in;
  logic req_level;
  logic wait_low;
  logic [1:0] settle;
  logic ack_sync;
  logic front_accept;
  logic hold_we;
  logic [7:0] hold_addr;
  logic [31:0] hold_wdata;

  // CORE SIDE (clk_core)
  logic req_sync;
  logic req_prev;
  logic ack_level;
  logic core_accept;
  logic accept_a;
  logic accept_b;
  logic accept_c;
  logic [31:0] rdata_hold;

  mei_sync2 u_ack_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(ack_level),
    .q(ack_sync)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // After a front-end reset the acknowledge must read low for three cycles
  // before a request is taken, so that a handshake that the core finishes on
  // its own is never mistaken for the next one.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      if (ack_sync) begin
        settle <= 2'd0;
      end else begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign front_accept = req_in & ~req_level & ~wait_low & ~ack_sync & (settle == 2'd3);

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_level <= 1'b0;
      wait_low <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (front_accept) begin
        req_level <= 1'b1;
      end
      if (req_level & ack_sync) begin
        req_level <= 1'b0;
        wait_low <= 1'b1;
        reg_ack <= 1'b1;
        reg_rdata <= rdata_hold;
      end
      if (wait_low & ~ack_sync) begin
        wait_low <= 1'b0;
      end
    end
  end

  // The request fields have no reset: they must stay put through a
  // front-end reset while the core may still be taking the request.
  always_ff @(posedge clk_reg) begin
    if (front_accept) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // REQUEST SYNCHRONIZER
  // The core reset does not touch the request synchronizer or the
  // acknowledge level. An acknowledge raised before a core reset must stay
  // until the request falls, or the access would be carried out twice.
  mei_sync2 u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req_level),
    .q(req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_prev <= 1'b0;
    end else begin
      req_prev <= req_sync;
    end
  end

  // ACCEPT
  assign core_accept = req_sync & req_prev & ~ack_level & ~access & rst_early_n;

  // Three separately kept accept flops, one for each configuration copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_a <= 1'b0;
    end else begin
      accept_a <= core_accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_b <= 1'b0;
    end else begin
      accept_b <= core_accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_c <= 1'b0;
    end else begin
      accept_c <= core_accept;
    end
  end

  assign access = (accept_a & accept_b) | (accept_a & accept_c) | (accept_b & accept_c);

  // Request fields cross here, stable while the synchronized request qualifies them.
  always_ff @(posedge clk) begin
    if (core_accept) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  assign copy_we[0] = accept_a & access_we;
  assign copy_we[1] = accept_b & access_we;
  assign copy_we[2] = accept_c & access_we;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    ack_level <= access | (ack_level & req_sync);
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= access_we ? 32'd0 : access_rdata;
    end
  end

endmodule
