// ----------------------------------------------------------------
// kiln_regs.sv  Register port, clock crossing and register file
// ----------------------------------------------------------------

module kiln_regs
  import kiln_pkg::REG_ID;
  import kiln_pkg::REG_CONTROL;
  import kiln_pkg::REG_STATUS;
  import kiln_pkg::REG_LAMBDA;
  import kiln_pkg::REG_WEIGHT_ADDR;
  import kiln_pkg::REG_WEIGHT_DATA;
  import kiln_pkg::REG_BLOCKS;
  import kiln_pkg::ID_VALUE;
  import kiln_pkg::LAMBDA_RESET;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,

  // Register port, reg_clk
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Core side, clk
  output logic         matrix_en,
  output logic         weights_ready,
  output logic [7:0]   lambda,
  output logic         wb_full,
  output logic [7:0]   wb_addr,
  output logic [255:0] wb_data,
  input  logic         wb_take,
  input  logic         mip_in_reset,
  input  logic         mip_isolated,
  input  logic         blk_sent
);

  localparam logic [7:0] WEIGHT_WORDS = 8'd192;

  // ================================================================
  // reg_clk side
  // ================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        request;
  logic        request_we;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic        reset_seen;
  logic        reset_echo;
  logic        buffer_full_seen;
  logic        done_seen;
  logic        done;
  logic        reset_mark;
  logic [31:0] read_data;
  logic        port_start;
  logic        ack_hold;
  logic        ack_shown;

  // reset_seen resets to 1, so the port side starts nothing until the
  // synchronizer has filled.
  kiln_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b100)
  ) u_core_to_port (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({reset_mark, wb_full, done}),
    .q     ({reset_seen, buffer_full_seen, done_seen})
  );

  // A weight part is passed on only while the write buffer is empty,
  // so the core never has to hold a request.
  assign port_start = reg_req && !reset_seen && !done_seen && !(reg_we && reg_addr == REG_WEIGHT_DATA && buffer_full_seen);

  // The core reset drops the acknowledge at once, without a further
  // register stage, so that it falls within two reg_clk edges.
  assign reg_ack = ack_hold && !reset_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request    <= 1'b0;
      ack_hold   <= 1'b0;
      ack_shown  <= 1'b0;
      reset_echo <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reset_echo <= reset_seen;

      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            port_state <= PORT_REQUEST;
            request    <= 1'b1;
          end
        end

        // A completion is taken only while no core reset is seen. The
        // core clears done in its reset and repeats the request after it.
        PORT_REQUEST: begin
          if (done_seen && !reset_seen) begin
            port_state <= PORT_DONE;
            request    <= 1'b0;
            ack_hold   <= 1'b1;
            ack_shown  <= 1'b0;
            reg_rdata  <= read_data;
          end
        end

        // An acknowledge that the core reset hid before any edge saw it
        // belongs to an access that the reset erased, so it runs again.
        PORT_DONE: begin
          if (ack_hold && !reset_seen) begin
            ack_shown <= 1'b1;
          end
          if (!reg_req) begin
            port_state <= PORT_IDLE;
            ack_hold   <= 1'b0;
          end else if (reset_seen && !ack_shown) begin
            port_state <= PORT_REQUEST;
            request    <= 1'b1;
            ack_hold   <= 1'b0;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ================================================================
  // clk side
  // ================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_SETTLE,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        echo_seen;
  logic [4:0]  wake_count;
  logic        awake;
  logic        access_we;
  logic [3:0]  access_addr;
  logic [31:0] access_wdata;

  kiln_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_port_to_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({reset_echo, request}),
    .q     ({echo_seen, request_seen})
  );

  // The reset mark tells the port side of a core reset of any length.
  // It stays set until the port side echoes it and for at least 31
  // cycles after the reset, longer than a reg_clk period and its
  // synchronizer, so that an echo of an earlier reset cannot clear it
  // unseen. No access runs while it is set.
  assign awake = &wake_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= 1'b1;
    end else if (echo_seen && awake) begin
      reset_mark <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      done       <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && !reset_mark) begin
            core_state <= CORE_EXECUTE;
          end
        end

        // done rises a cycle after the register writes, so that the
        // port side never sees it ahead of wb_full.
        CORE_EXECUTE: begin
          core_state <= CORE_SETTLE;
        end

        CORE_SETTLE: begin
          core_state <= CORE_DONE;
          done       <= 1'b1;
        end

        CORE_DONE: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            done       <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request fields are held by the port side while request is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen && !reset_mark) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // ----------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------

  logic        write;
  logic        weights_ready_bit;
  logic        weights_lost;
  logic [7:0]  weight_addr;
  logic [2:0]  part_count;
  logic [31:0] blocks;
  logic        part_write;

  assign write      = core_state == CORE_EXECUTE && access_we;
  assign part_write = write && access_addr == REG_WEIGHT_DATA && !mip_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_en         <= 1'b0;
      weights_ready_bit <= 1'b0;
      weights_lost      <= 1'b1;
      lambda            <= LAMBDA_RESET;
      weight_addr       <= '0;
      part_count        <= '0;
      blocks            <= '0;
    end else begin
      if (write && access_addr == REG_CONTROL) begin
        matrix_en <= access_wdata[0];
      end

      // Writes to WEIGHTS_READY while kiln_mip is in reset are lost,
      // and WEIGHTS_LOST is set throughout that time anyway.
      if (mip_in_reset) begin
        weights_ready_bit <= 1'b0;
      end else if (write && access_addr == REG_CONTROL) begin
        weights_ready_bit <= access_wdata[1] && !weights_lost;
      end

      if (mip_in_reset) begin
        weights_lost <= 1'b1;
      end else if (write && access_addr == REG_STATUS && access_wdata[0]) begin
        weights_lost <= 1'b0;
      end

      if (write && access_addr == REG_LAMBDA) begin
        lambda <= access_wdata[7:0];
      end

      if (write && access_addr == REG_WEIGHT_ADDR) begin
        weight_addr <= access_wdata[7:0];
        part_count  <= '0;
      end else if (part_write) begin
        part_count <= part_count + 3'd1;
        if (part_count == 3'd7) begin
          weight_addr <= weight_addr + 8'd1;
        end
      end

      if (blk_sent) begin
        blocks <= blocks + 32'd1;
      end
    end
  end

  assign weights_ready = weights_ready_bit && !mip_in_reset;

  // ----------------------------------------------------------------
  // Weight assembly and write buffer
  // ----------------------------------------------------------------

  // The assembly buffer is also the write buffer. The port side starts
  // no weight write while wb_full is set, so the word stays put until
  // wb_take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_full <= 1'b0;
      wb_addr <= '0;
    end else if (part_write && part_count == 3'd7 && weight_addr < WEIGHT_WORDS) begin
      wb_full <= 1'b1;
      wb_addr <= weight_addr;
    end else if (wb_take || mip_in_reset) begin
      wb_full <= 1'b0;
    end
  end

  for (genvar part = 0; part < 8; part++) begin : g_part
    logic        part_clk;
    logic [31:0] part_data;

    kiln_clock_gate u_gate (
      .clk         (clk),
      .enable      (part_write && part_count == part),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= access_wdata;
    end

    assign wb_data[32*part +: 32] = part_data;
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE) begin
      case (access_addr)
        REG_ID:          read_data <= ID_VALUE;
        REG_CONTROL:     read_data <= {30'd0, weights_ready, matrix_en};
        REG_STATUS:      read_data <= {28'd0, wb_full, mip_in_reset, mip_isolated, weights_lost};
        REG_LAMBDA:      read_data <= {24'd0, lambda};
        REG_WEIGHT_ADDR: read_data <= {24'd0, weight_addr};
        REG_BLOCKS:      read_data <= blocks;
        default:         read_data <= '0;
      endcase
    end
  end

endmodule
