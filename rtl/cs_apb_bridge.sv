// APB3 slave in pclk with a toggle handshake into the core clock.
module cs_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,      // synchronized presetn
  input  logic        clk,
  input  logic        core_rst_n,     // synchronized rst_n, the clear
  input  logic        core_live,      // synchronized rst_n, low from one edge before the clear to one after

  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        core_request,   // one clk cycle
  output logic [13:0] core_address,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_done,      // one clk cycle, for a write the cycle that performs it
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // Every handshake register is in the APB reset domain at both ends, so rst_n
  // never clears a toggle. rst_n only stops the core from taking and answering a
  // request. It does so through core_live, a register of clk that falls one edge
  // before the clear, so that no register here loads from a signal that the clear
  // changes.

  // PCLK SIDE
  logic        core_up;               // core live, seen in pclk
  logic        ack_sync;
  logic        request_toggle;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request_pending;
  logic [1:0]  lost_wait;
  logic        setup_phase;
  logic        handshake_idle;
  logic        access_accepted;
  logic        access_refused;
  logic        access_answered;
  logic        access_lost;

  // CLK SIDE
  logic        apb_up;                // APB side out of reset, seen in clk
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        core_busy;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // SYNCHRONIZERS
  cs_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_live),
    .q     (core_up)
  );

  cs_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // presetn reaches the core clock only as data through this synchronizer, so
  // apb_up falls on a clk edge, and the flops loaded from request_new, which
  // presetn does not clear, never see it change inside their capture window
  cs_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_up)
  );

  // Flushed by the toggle, which presetn clears at once and holds while core_up
  // is low, so the synchronizer needs no reset of the other domain. Its four
  // stages make a toggle cleared by presetn reach request_new no earlier than
  // the fall of apb_up, which therefore masks it.
  cs_sync #(
    .STAGES (4)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ACCESS CONTROL IN PCLK
  assign setup_phase = psel && !penable;
  assign handshake_idle = !request_pending && (request_toggle == ack_sync);
  assign access_accepted = setup_phase && core_up && handshake_idle;
  // An access phase without a setup seen here began while presetn was being
  // released, and is refused at once
  assign access_refused = (setup_phase && !access_accepted) || (psel && penable && !request_pending && !pready);
  assign access_answered = request_pending && (ack_sync == request_toggle);
  assign access_lost = request_pending && !access_answered && (lost_wait == 2'd2);

  // A write that the core performed before core_live fell has already toggled
  // ack_toggle, at that edge at the latest, so it reaches ack_sync at most one
  // cycle after core_up falls. Two more cycles are waited for it before the
  // request is given up.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      lost_wait <= 2'd0;
    end else if (request_pending && !core_up && !access_answered && !access_lost) begin
      lost_wait <= lost_wait + 2'd1;
    end else begin
      lost_wait <= 2'd0;
    end
  end

  // A lost request is withdrawn by toggling back. The core is still in reset
  // then, because the minimum reset length covers this wait, so it never sees
  // the request.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
    end else if (access_accepted) begin
      request_toggle <= !request_toggle;
      request_pending <= 1'b1;
    end else if (access_lost) begin
      request_toggle <= !request_toggle;
      request_pending <= 1'b0;
    end else if (access_answered) begin
      request_pending <= 1'b0;
    end
  end

  // Held for the core, so no reset: a presetn in flight leaves the access whole
  always_ff @(posedge pclk) begin
    if (access_accepted) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // APB response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= access_refused || access_answered || access_lost;
      pslverr <= access_refused || access_lost || (access_answered && ack_error);
      if (access_answered && !ack_error && !request_write) begin
        prdata <= ack_rdata;
      end else begin
        prdata <= '0;
      end
    end
  end

  // ACCESS IN CLK
  assign request_new = apb_up && core_live && !core_busy && (request_sync != request_seen);

  // The held request is copied once into the core clock, so the core decodes
  // only registers of its own clock
  always_ff @(posedge clk) begin
    if (request_new) begin
      core_address <= request_address;
      core_write <= request_write;
      core_wdata <= request_wdata;
    end
  end

  // request_seen follows the synchronizer while core_live is low, so a request
  // withdrawn or lost in that time is never taken after the release. presetn
  // clears this end through apb_up, so no flop here takes a reset of the APB
  // clock.
  always_ff @(posedge clk) begin
    if (!apb_up) begin
      request_seen <= 1'b0;
    end else if (request_new || !core_live) begin
      request_seen <= request_sync;
    end
  end

  // No answer is taken while core_live is low, so the registers that rst_n clears
  // never reach the acknowledge
  always_ff @(posedge clk) begin
    if (!apb_up) begin
      ack_toggle <= 1'b0;
    end else if (core_done && core_live) begin
      ack_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (core_done && core_live) begin
      ack_rdata <= core_rdata;
      ack_error <= core_error;
    end
  end

  // An access already issued runs to its end even while the APB side is in reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      core_request <= request_new;
      if (request_new) begin
        core_busy <= 1'b1;
      end else if (core_done) begin
        core_busy <= 1'b0;
      end
    end
  end

endmodule
