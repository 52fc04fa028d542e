module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_in_reset_n,
  output logic        req_toggle,
  output logic [7:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t state;
  logic       ack_synced;
  logic       ack_seen;
  logic       core_synced;
  logic       core_ready;
  logic       answer_err;
  logic       write_taken;
  logic       outstanding;

  sync_cell u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_synced)
  );

  // The core counts as ready until the synchronizer has seen otherwise, so that
  // an access held over the end of an APB reset completes normally.
  sync_cell #(.RESET_VALUE(1'b1)) u_core_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_in_reset_n),
    .q(core_synced)
  );

  // A write that the core has answered without error stands. A core reset clears the answer on
  // the core side, so the slave keeps it until pready and ends the access as answered.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      write_taken <= 1'b0;
    end else begin
      write_taken <= state == APB_WAIT && (write_taken || (req_toggle == ack_synced && req_write && !ack_err));
    end
  end

  assign ack_seen = write_taken ? req_toggle : ack_synced;
  assign core_ready = core_synced || write_taken;
  assign answer_err = ack_err && !write_taken;

  // a request left open by a reset is answered later, a new one waits for it
  assign outstanding = req_toggle != ack_seen;

  // The request fields have no reset, so that presetn falling as the core
  // takes them cannot leave a mix of old and reset bits. They load only with
  // the toggle, never in reset, so they hold while a request is open.
  always_ff @(posedge pclk) begin
    if (rst_n && state == APB_IDLE && psel && core_ready && !outstanding) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      req_toggle <= 1'b0;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        APB_IDLE: begin
          if (psel && !core_ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= APB_DONE;
          end else if (psel && !outstanding) begin
            req_toggle <= ~req_toggle;
            state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (!outstanding && penable) begin
            prdata <= ack_rdata;
            pready <= 1'b1;
            pslverr <= answer_err;
            state <= APB_DONE;
          end else if (!core_ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= APB_DONE;
          end
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

endmodule
