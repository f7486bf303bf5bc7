// Control and status registers on the fabric clock, with their core-side halves.
module ctrl_regs
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  // FABRIC
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  output logic        cfg_done,
  output frame_cfg_t  cfg_out,
  input  logic [1:0]  drop_inc,
  input  logic [1:0]  stray_inc,
  input  logic        sof_error,
  input  logic        frame_done
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4300 | 32'(LANES);

  // REGISTER OFFSETS
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_FRAME_SIZE = 6'h01;
  localparam logic [5:0] WORD_PHASE = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_FRAME_COUNT = 6'h04;
  localparam logic [5:0] WORD_DROP_COUNT = 6'h05;
  localparam logic [5:0] WORD_STRAY_COUNT = 6'h06;
  localparam logic [5:0] WORD_ID = 6'h07;

  logic        write_active;
  logic        reset_at_address;
  logic        write_enable;
  logic        read_active;
  logic [5:0]  word_addr;
  logic        cfg_valid;
  logic        irq_en;
  logic [11:0] width;
  logic [11:0] height;
  logic [7:0]  phase;
  logic [7:0]  occ_thresh;
  logic        frame_done_flag;
  logic        sof_error_flag;
  logic        frame_event;
  logic        sof_event;
  logic        core_in_reset;
  logic [31:0] frame_count;
  logic [31:0] drop_count;
  logic [31:0] stray_count;
  logic [31:0] read_word;

  // crossing signals
  logic        link_ready;
  logic        in_reset;
  logic        cfg_request;
  logic        cfg_ack;
  logic [39:0] cfg_hold;
  logic        status_request;
  logic        status_ack;
  logic [31:0] hold_frame_count;
  logic [31:0] hold_drop_count;
  logic [31:0] hold_stray_count;
  logic        hold_frame_event;
  logic        hold_sof_event;

  // BUS PORT
  ahb_slave u_bus (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr[7:0]),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .write_active (write_active),
    .read_active  (read_active),
    .word_addr    (word_addr)
  );

  // WRITABLE REGISTERS
  // The synchronized reset is still low for two cycles after hresetn
  // releases, and a write in those cycles must complete, so a write wins over
  // it. A write whose address phase came before the reset is dropped.
  always_ff @(posedge hclk) begin
    reset_at_address <= ~hrst_n;
  end

  assign write_enable = write_active & (hrst_n | reset_at_address);

  always_ff @(posedge hclk) begin
    if (write_enable && word_addr == WORD_CTRL) begin
      cfg_valid <= hwdata[0];
      irq_en <= hwdata[1];
    end else if (!hrst_n) begin
      cfg_valid <= 1'b0;
      irq_en <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_enable && word_addr == WORD_FRAME_SIZE) begin
      width <= hwdata[11:0];
      height <= hwdata[27:16];
    end else if (!hrst_n) begin
      width <= 12'd3840;
      height <= 12'd2160;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_enable && word_addr == WORD_PHASE) begin
      phase <= hwdata[7:0];
      occ_thresh <= hwdata[15:8];
    end else if (!hrst_n) begin
      phase <= 8'h80;
      occ_thresh <= 8'h10;
    end
  end

  // STATUS FLAGS
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      frame_done_flag <= 1'b0;
      sof_error_flag <= 1'b0;
    end else begin
      frame_done_flag <= frame_event | (frame_done_flag & ~(write_enable && word_addr == WORD_STATUS && hwdata[1]));
      sof_error_flag <= sof_event | (sof_error_flag & ~(write_enable && word_addr == WORD_STATUS && hwdata[2]));
    end
  end

  assign irq = frame_done_flag & irq_en;

  // READ DATA
  always_comb begin
    case (word_addr)
      WORD_CTRL:        read_word = {30'd0, irq_en, cfg_valid};
      WORD_FRAME_SIZE:  read_word = {4'd0, height, 4'd0, width};
      WORD_PHASE:       read_word = {16'd0, occ_thresh, phase};
      WORD_STATUS:      read_word = {29'd0, sof_error_flag, frame_done_flag, core_in_reset};
      WORD_FRAME_COUNT: read_word = frame_count;
      WORD_DROP_COUNT:  read_word = drop_count;
      WORD_STRAY_COUNT: read_word = stray_count;
      WORD_ID:          read_word = ID_VALUE;
      default:          read_word = 32'd0;
    endcase
  end

  assign hrdata = read_active ? read_word : 32'd0;

  // CONFIGURATION SNAPSHOT
  cfg_snapshot_fabric u_cfg_fabric (
    .hclk          (hclk),
    .core_in_reset (core_in_reset),
    .cfg_valid     (cfg_valid),
    .width         (width),
    .height        (height),
    .phase         (phase),
    .occ_thresh    (occ_thresh),
    .request       (cfg_request),
    .ack           (cfg_ack),
    .hold          (cfg_hold)
  );

  cfg_snapshot_core u_cfg_core (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_ready (link_ready),
    .cfg_req    (cfg_req),
    .cfg_done   (cfg_done),
    .cfg_out    (cfg_out),
    .request    (cfg_request),
    .ack        (cfg_ack),
    .hold       (cfg_hold)
  );

  // STATUS COPY
  status_snapshot_core u_status_core (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .drop_inc         (drop_inc),
    .stray_inc        (stray_inc),
    .sof_error        (sof_error),
    .frame_done       (frame_done),
    .link_ready       (link_ready),
    .in_reset         (in_reset),
    .reset_seen       (core_in_reset),
    .request          (status_request),
    .ack              (status_ack),
    .hold_frame_count (hold_frame_count),
    .hold_drop_count  (hold_drop_count),
    .hold_stray_count (hold_stray_count),
    .hold_frame_event (hold_frame_event),
    .hold_sof_event   (hold_sof_event)
  );

  status_snapshot_fabric u_status_fabric (
    .hclk             (hclk),
    .in_reset         (in_reset),
    .core_in_reset    (core_in_reset),
    .request          (status_request),
    .ack              (status_ack),
    .hold_frame_count (hold_frame_count),
    .hold_drop_count  (hold_drop_count),
    .hold_stray_count (hold_stray_count),
    .hold_frame_event (hold_frame_event),
    .hold_sof_event   (hold_sof_event),
    .frame_count      (frame_count),
    .drop_count       (drop_count),
    .stray_count      (stray_count),
    .frame_event      (frame_event),
    .sof_event        (sof_event)
  );

endmodule
