// APB3 slave on the APB clock. Registers of the APB domain answer in the first access cycle;
// core-domain registers start a request on the crossing and answer when it is acknowledged, or
// at once with an error while the core is not ready. pready, pslverr and prdata are registers,
// so a transfer is decoded in its setup cycle and answered in the cycle after.
module rl_apb_regs
  import rl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 of the byte address are ignored
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  input  logic core_rst_n,
  input  logic core_ready,
  input  logic defaults_restored,

  output logic core_start,
  output logic [APB_WORD_W+16:0] core_request,
  input  logic core_idle,
  input  logic core_done,
  input  logic [31:0] core_response,

  output logic [PROFILE_W-1:0] profile_word,

  input  logic [EVENT_POINTER_W:0] event_count,
  input  logic [EVENT_W-1:0] event_head,
  output logic event_pop
);

  localparam int IRQ_W = 3;
  localparam int RING_HALF = 128;

  logic start;
  logic claimed;
  logic [APB_WORD_W-1:0] word;
  logic to_core;
  logic refused;
  logic [31:0] local_data;
  logic core_wait;
  logic core_started;
  logic [31:0] prof_data0;
  logic [PROFILE_W-33:0] prof_data1;
  logic [IRQ_W-1:0] irq_enable;
  logic [IRQ_W-1:0] irq_status;
  logic ring_nonempty;

  // A transfer is decoded once, in its setup cycle. If the setup cycle fell while the APB
  // reset synchronizer was still releasing, the first access cycle takes its place.
  assign start = apb_psel && !claimed;
  assign word = apb_paddr[11:2];

  assign ring_nonempty = event_count != '0;
  assign irq_status = {defaults_restored, event_count >= (EVENT_POINTER_W + 1)'(RING_HALF), ring_nonempty};

  // Address decode
  always_comb begin
    to_core = 1'b0;
    refused = 1'b0;
    local_data = '0;
    case (word)
      REG_ID: begin
        refused = apb_pwrite;
        local_data = ID_VALUE;
      end
      REG_CTRL, REG_TICK: begin
        to_core = 1'b1;
      end
      REG_PROF_WRITE, REG_SNAP_CTRL: begin
        to_core = apb_pwrite;
        refused = !apb_pwrite;
      end
      REG_STATUS: begin
        to_core = apb_pwrite;
        local_data = {29'd0, ring_nonempty, defaults_restored, core_ready};
      end
      REG_PROF_DATA0: begin
        local_data = prof_data0;
      end
      REG_PROF_DATA1: begin
        local_data = 32'(prof_data1);
      end
      REG_SNAP_PKT_PASS, REG_SNAP_PKT_DROP, REG_SNAP_BYTES_PASS_LO, REG_SNAP_BYTES_PASS_HI,
      REG_SNAP_BYTES_DROP_LO, REG_SNAP_BYTES_DROP_HI, REG_SNAP_ERRORS, REG_SNAP_LOST: begin
        to_core = !apb_pwrite;
        refused = apb_pwrite;
      end
      REG_EVT_COUNT: begin
        refused = apb_pwrite;
        local_data = 32'(event_count);
      end
      REG_EVT_DATA_LO: begin
        refused = apb_pwrite || !ring_nonempty;
        local_data = ring_nonempty ? event_head[31:0] : '0;
      end
      REG_EVT_DATA_HI: begin
        refused = apb_pwrite || !ring_nonempty;
        local_data = ring_nonempty ? event_head[63:32] : '0;
      end
      REG_IRQ_ENABLE: begin
        local_data = 32'(irq_enable);
      end
      REG_IRQ_STATUS: begin
        refused = apb_pwrite;
        local_data = 32'(irq_status);
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  assign event_pop = start && !apb_pwrite && word == REG_EVT_DATA_HI && ring_nonempty;

  // Core-domain request, taken from the bus while it holds through the access phase
  assign core_request = {word, apb_pwrite, apb_pwdata[15:0]};
  assign core_start = core_wait && !core_started && core_idle && core_rst_n;

  // Transfer control and answer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      claimed <= 1'b0;
      core_wait <= 1'b0;
      core_started <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        claimed <= 1'b1;
      end else if (apb_psel && apb_penable && apb_pready) begin
        claimed <= 1'b0;
      end
      if (start) begin
        if (to_core && core_ready) begin
          core_wait <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= refused || to_core;
          apb_prdata <= (refused || to_core || apb_pwrite) ? '0 : local_data;
        end
      end
      if (core_wait) begin
        if (!core_rst_n) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
          core_wait <= 1'b0;
          core_started <= 1'b0;
        end else if (core_done) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? '0 : core_response;
          core_wait <= 1'b0;
          core_started <= 1'b0;
        end else if (core_start) begin
          core_started <= 1'b1;
        end
      end
    end
  end

  // APB-domain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      apb_irq <= 1'b0;
    end else begin
      if (start && apb_pwrite && word == REG_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[IRQ_W-1:0];
      end
      apb_irq <= (irq_status & irq_enable) != '0;
    end
  end

  // Profile data survives both resets
  always_ff @(posedge clk) begin
    if (start && apb_pwrite && word == REG_PROF_DATA0) begin
      prof_data0 <= apb_pwdata;
    end
    if (start && apb_pwrite && word == REG_PROF_DATA1) begin
      prof_data1 <= apb_pwdata[PROFILE_W-33:0];
    end
  end

  assign profile_word = {prof_data1, prof_data0};

endmodule
