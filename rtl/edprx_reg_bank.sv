module edprx_reg_bank
  import edprx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  // no field lies above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_irq,

  input  logic                  lock_a,
  input  logic                  lock_b,

  output logic                  core_req,
  input  logic                  core_ack,
  output logic [CORE_CTL_W-1:0] core_ctl,
  input  logic [CORE_STS_W-1:0] core_sts,

  output logic                  linka_req,
  input  logic                  linka_ack,
  output logic [LINK_CTL_W-1:0] linka_ctl,
  input  logic [LINK_STS_W-1:0] linka_sts,

  output logic                  linkb_req,
  input  logic                  linkb_ack,
  output logic [LINK_CTL_W-1:0] linkb_ctl,
  input  logic [LINK_STS_W-1:0] linkb_sts
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CTRL_LINKA = 8'h02;
  localparam logic [7:0] ADDR_CTRL_LINKB = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] ADDR_ERRORS_A = 8'h08;
  localparam logic [7:0] ADDR_ERRORS_B = 8'h09;
  localparam logic [7:0] ADDR_ALIGN_A = 8'h0A;
  localparam logic [7:0] ADDR_ALIGN_B = 8'h0B;
  localparam logic [7:0] ADDR_REALIGN = 8'h0C;
  localparam logic [7:0] ADDR_FRAMES = 8'h0D;
  localparam logic [7:0] ADDR_CRC_RG = 8'h0E;
  localparam logic [7:0] ADDR_CRC_B = 8'h0F;
  localparam logic [7:0] ADDR_CLEAR = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h45445058;

  localparam int IRQ_LOCK_LOST_A = 0;
  localparam int IRQ_LOCK_LOST_B = 1;
  localparam int IRQ_REALIGN = 2;
  localparam int IRQ_OVERFLOW = 3;
  localparam int IRQ_FRAME = 4;
  localparam int IRQ_CODE_A = 5;
  localparam int IRQ_CODE_B = 6;
  localparam int IRQ_ALIGN_A = 7;
  localparam int IRQ_ALIGN_B = 8;
  localparam int IRQ_W = 9;

  // channels: core, link A, link B
  localparam int CORE = 0;
  localparam int LINKA = 1;
  localparam int LINKB = 2;

  logic accept;
  logic write;

  logic       ctrl_enable;
  logic       ctrl_format;
  logic [7:0] ctrl_skew;
  logic       linka_scramble;
  logic [3:0] linka_invert;
  logic       linkb_scramble;
  logic [3:0] linkb_invert;

  logic [IRQ_W-1:0] irq_status;
  logic [IRQ_W-1:0] irq_enable;
  logic [IRQ_W-1:0] irq_event;

  logic [2:0] clear_bit;
  logic [2:0] clear_pending;
  logic [2:0] channel_req;
  logic       clear_write;

  logic [CORE_STS_W-1:0] core_snapshot;
  logic [LINK_STS_W-1:0] linka_snapshot;
  logic [LINK_STS_W-1:0] linkb_snapshot;
  logic [2:0]            snapshot_update;
  logic [2:1]            round_end;
  logic [2:0]            copied;

  logic [1:0] lock;
  logic [1:0] lock_last;

  logic [15:0] realigns_seen;
  logic [15:0] frames_seen;
  logic [15:0] code_a_seen;
  logic [15:0] code_b_seen;
  logic [15:0] overflow_a_seen;
  logic [15:0] overflow_b_seen;

  logic [31:0] read_value;

  // request port
  assign accept = reg_req && !reg_ack;
  assign write = accept && reg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= accept && !reg_we ? read_value : 32'd0;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_format <= 1'b0;
      ctrl_skew <= 8'h40;
      linka_scramble <= 1'b1;
      linka_invert <= '0;
      linkb_scramble <= 1'b1;
      linkb_invert <= '0;
      irq_enable <= '0;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          ctrl_enable <= reg_wdata[0];
          ctrl_format <= reg_wdata[1];
          ctrl_skew <= reg_wdata[15:8];
        end
        ADDR_CTRL_LINKA: begin
          linka_scramble <= reg_wdata[0];
          linka_invert <= reg_wdata[7:4];
        end
        ADDR_CTRL_LINKB: begin
          linkb_scramble <= reg_wdata[0];
          linkb_invert <= reg_wdata[7:4];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= reg_wdata[IRQ_W-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // counter clear
  // the clear bit is 1 for exactly the rounds that start between a CLEAR write
  // and the next round end, then 0 for at least one round, so the far end sees
  // a rising bit once per write and a register reset never looks like a clear
  assign clear_write = write && reg_addr == ADDR_CLEAR && reg_wdata[0];
  assign channel_req = {linkb_req, linka_req, core_req};

  for (genvar channel = 0; channel < 3; channel++) begin : g_clear
    typedef enum logic [2:0] {
      CLEAR_IDLE,
      CLEAR_SET,
      CLEAR_ARMED,
      CLEAR_CARRY,
      CLEAR_GAP,
      CLEAR_GAP_ARMED
    } clear_state_t;

    clear_state_t clear_state;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_state <= CLEAR_IDLE;
        clear_pending[channel] <= 1'b0;
      end else begin
        case (clear_state)
          CLEAR_IDLE: begin
            if (clear_pending[channel]) begin
              clear_state <= CLEAR_SET;
            end
          end
          CLEAR_SET: begin
            if (!channel_req[channel]) begin
              clear_state <= CLEAR_ARMED;
            end
          end
          CLEAR_ARMED: begin
            if (channel_req[channel]) begin
              clear_state <= CLEAR_CARRY;
            end
          end
          CLEAR_CARRY: begin
            if (!channel_req[channel]) begin
              clear_state <= CLEAR_GAP;
            end
          end
          CLEAR_GAP: begin
            if (!channel_req[channel]) begin
              clear_state <= CLEAR_GAP_ARMED;
            end
          end
          default: begin
            if (channel_req[channel]) begin
              clear_state <= CLEAR_IDLE;
            end
          end
        endcase

        if (clear_write) begin
          clear_pending[channel] <= 1'b1;
        end else if (clear_state == CLEAR_IDLE) begin
          clear_pending[channel] <= 1'b0;
        end
      end
    end

    assign clear_bit[channel] = (clear_state == CLEAR_SET) || (clear_state == CLEAR_ARMED) || (clear_state == CLEAR_CARRY);
  end

  // channels
  edprx_reg_channel_src #(.CTL_W(CORE_CTL_W), .STS_W(CORE_STS_W)) u_core_channel (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl       ({clear_bit[CORE], ctrl_skew, ctrl_format, ctrl_enable}),
    .req       (core_req),
    .ack       (core_ack),
    .ctl_held  (core_ctl),
    .sts_in    (core_sts),
    .sts       (core_snapshot),
    .sts_update(snapshot_update[CORE]),
    /* verilator lint_off PINCONNECTEMPTY */
    .round_end (),
    /* verilator lint_on PINCONNECTEMPTY */
    .copied    (copied[CORE])
  );

  edprx_reg_channel_src #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W), .COMPARE_W(LINK_STS_RESTARTED)) u_linka_channel (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl       ({clear_bit[LINKA], linka_invert, linka_scramble}),
    .req       (linka_req),
    .ack       (linka_ack),
    .ctl_held  (linka_ctl),
    .sts_in    (linka_sts),
    .sts       (linka_snapshot),
    .sts_update(snapshot_update[LINKA]),
    .round_end (round_end[LINKA]),
    .copied    (copied[LINKA])
  );

  edprx_reg_channel_src #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W), .COMPARE_W(LINK_STS_RESTARTED)) u_linkb_channel (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl       ({clear_bit[LINKB], linkb_invert, linkb_scramble}),
    .req       (linkb_req),
    .ack       (linkb_ack),
    .ctl_held  (linkb_ctl),
    .sts_in    (linkb_sts),
    .sts       (linkb_snapshot),
    .sts_update(snapshot_update[LINKB]),
    .round_end (round_end[LINKB]),
    .copied    (copied[LINKB])
  );

  // lock inputs
  edprx_sync #(.W(2)) u_lock_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({lock_b, lock_a}),
    .q    (lock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_last <= '0;
    end else begin
      lock_last <= lock;
    end
  end

  // interrupt events
  always_comb begin
    irq_event = '0;
    irq_event[IRQ_LOCK_LOST_A] = lock_last[0] && !lock[0];
    irq_event[IRQ_LOCK_LOST_B] = lock_last[1] && !lock[1];
    irq_event[IRQ_REALIGN] = snapshot_update[CORE] && core_snapshot[CORE_STS_REALIGNS +: 16] != realigns_seen;
    irq_event[IRQ_FRAME] = snapshot_update[CORE] && core_snapshot[CORE_STS_FRAMES +: 16] != frames_seen;
    irq_event[IRQ_OVERFLOW] = snapshot_update[LINKA] && linka_snapshot[LINK_STS_OVERFLOWS +: 16] != overflow_a_seen
                           || snapshot_update[LINKB] && linkb_snapshot[LINK_STS_OVERFLOWS +: 16] != overflow_b_seen;
    irq_event[IRQ_CODE_A] = snapshot_update[LINKA] && linka_snapshot[LINK_STS_CODE_ERRORS +: 16] != code_a_seen;
    irq_event[IRQ_CODE_B] = snapshot_update[LINKB] && linkb_snapshot[LINK_STS_CODE_ERRORS +: 16] != code_b_seen;
    irq_event[IRQ_ALIGN_A] = round_end[LINKA] && linka_snapshot[LINK_STS_RESTARTED];
    irq_event[IRQ_ALIGN_B] = round_end[LINKB] && linkb_snapshot[LINK_STS_RESTARTED];
  end

  // previous snapshot values that raise events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realigns_seen <= '0;
      frames_seen <= '0;
      code_a_seen <= '0;
      code_b_seen <= '0;
      overflow_a_seen <= '0;
      overflow_b_seen <= '0;
    end else begin
      if (snapshot_update[CORE]) begin
        realigns_seen <= core_snapshot[CORE_STS_REALIGNS +: 16];
        frames_seen <= core_snapshot[CORE_STS_FRAMES +: 16];
      end
      if (snapshot_update[LINKA]) begin
        code_a_seen <= linka_snapshot[LINK_STS_CODE_ERRORS +: 16];
        overflow_a_seen <= linka_snapshot[LINK_STS_OVERFLOWS +: 16];
      end
      if (snapshot_update[LINKB]) begin
        code_b_seen <= linkb_snapshot[LINK_STS_CODE_ERRORS +: 16];
        overflow_b_seen <= linkb_snapshot[LINK_STS_OVERFLOWS +: 16];
      end
    end
  end

  // interrupt status, an event wins over a clear at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      reg_irq <= 1'b0;
    end else begin
      if (write && reg_addr == ADDR_IRQ_STATUS) begin
        irq_status <= irq_status & ~reg_wdata[IRQ_W-1:0] | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[0] = ctrl_enable;
        read_value[1] = ctrl_format;
        read_value[15:8] = ctrl_skew;
      end
      ADDR_CTRL_LINKA: begin
        read_value[0] = linka_scramble;
        read_value[7:4] = linka_invert;
      end
      ADDR_CTRL_LINKB: begin
        read_value[0] = linkb_scramble;
        read_value[7:4] = linkb_invert;
      end
      ADDR_STATUS: begin
        read_value[1:0] = lock;
        read_value[2] = linka_snapshot[LINK_STS_READY];
        read_value[3] = linkb_snapshot[LINK_STS_READY];
        read_value[4] = core_snapshot[CORE_STS_RUN];
        read_value[10:8] = copied;
      end
      ADDR_IRQ_STATUS: begin
        read_value[IRQ_W-1:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[IRQ_W-1:0] = irq_enable;
      end
      ADDR_ERRORS_A: begin
        read_value = {linka_snapshot[LINK_STS_VOTE_ERRORS +: 16], linka_snapshot[LINK_STS_CODE_ERRORS +: 16]};
      end
      ADDR_ERRORS_B: begin
        read_value = {linkb_snapshot[LINK_STS_VOTE_ERRORS +: 16], linkb_snapshot[LINK_STS_CODE_ERRORS +: 16]};
      end
      ADDR_ALIGN_A: begin
        read_value = {linka_snapshot[LINK_STS_OVERFLOWS +: 16], linka_snapshot[LINK_STS_RESTARTS +: 16]};
      end
      ADDR_ALIGN_B: begin
        read_value = {linkb_snapshot[LINK_STS_OVERFLOWS +: 16], linkb_snapshot[LINK_STS_RESTARTS +: 16]};
      end
      ADDR_REALIGN: begin
        read_value = {core_snapshot[CORE_STS_MISMATCHES +: 16], core_snapshot[CORE_STS_REALIGNS +: 16]};
      end
      ADDR_FRAMES: begin
        read_value[15:0] = core_snapshot[CORE_STS_FRAMES +: 16];
      end
      ADDR_CRC_RG: begin
        read_value = {core_snapshot[CORE_STS_CRC_G +: 16], core_snapshot[CORE_STS_CRC_R +: 16]};
      end
      ADDR_CRC_B: begin
        read_value[15:0] = core_snapshot[CORE_STS_CRC_B +: 16];
      end
      default: begin
      end
    endcase
  end

endmodule
