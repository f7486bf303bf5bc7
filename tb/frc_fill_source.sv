module frc_fill_source
  import frc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         which,              // 0 previous image, 1 next image

  // SETTINGS
  input  int           latency_min,        // cycles from request to first beat
  input  int           latency_max,
  input  int           req_ready_pct,
  input  int           rsp_valid_pct,
  input  logic         serial,             // req_ready only with no response outstanding
  input  int           key_of_seq [2],     // image key of the frame with each sequence bit
  input  int           width_of_seq [2],   // -1 where no frame is live
  input  int           height_of_seq [2],
  input  logic         stray_request,      // toggle to offer one beat with no request

  // FILL PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [20:0]  req_addr,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,

  // STATUS
  output int           error_count,
  output int           request_count,
  output int           beat_count,
  output int           stray_count,
  output int           outstanding
);

  int queue_bx[$];
  int queue_by[$];
  int queue_key[$];
  longint queue_due[$];
  int beat_index;
  longint cycle;
  logic stray_seen;
  bit stray_pending;
  bit stray_active;
  bit reset_seen;                          // no output is judged before the first reset

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    error_count = 0;
    request_count = 0;
    beat_count = 0;
    stray_count = 0;
    outstanding = 0;
    beat_index = 0;
    cycle = 0;
    stray_seen = 1'b0;
    stray_pending = 1'b0;
    stray_active = 1'b0;
    reset_seen = 1'b0;
  end

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1'b1;
    return int'($urandom_range(99)) < pct;
  endfunction

  // REQUESTS AND RESPONSES
  // Reset is taken at the clock edge on purpose, so that valid is still high
  // at the first edge of a core reset and the block's ready gating is seen.
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_bx.delete();
      queue_by.delete();
      queue_key.delete();
      queue_due.delete();
      beat_index = 0;
      if (rsp_valid && stray_active) stray_pending = 1'b1;
      cycle = 0;
      outstanding = 0;
      stray_active = 1'b0;
      reset_seen = 1'b1;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;

      // a stray beat asked for during the reset is offered at once and held
      if (stray_request != stray_seen) begin
        stray_seen = stray_request;
        stray_pending = 1'b1;
      end
      if (stray_pending) begin
        stray_pending = 1'b0;
        stray_active = 1'b1;
        rsp_valid <= 1'b1;
        rsp_data <= {8{32'hDEAD_BEEF}};
      end
    end else if (reset_seen) begin
      cycle++;

      // request accepted at this edge
      if (req_valid === 1'b1 && req_ready) begin
        int seq;
        int bx;
        int by;
        seq = req_addr[20];
        bx = req_addr[9:0];
        by = req_addr[19:10];
        request_count++;
        if (width_of_seq[seq] < 0) begin
          error_count++;
          $display("BENCH ERROR: fill %0d request %h for sequence bit %0d with no live frame", which,
                   req_addr, seq);
        end else if (8 * bx >= 2 * width_of_seq[seq] || 8 * by >= 2 * height_of_seq[seq]) begin
          error_count++;
          $display("BENCH ERROR: fill %0d request %h names a block outside the %0dx%0d frame",
                   which, req_addr, width_of_seq[seq], height_of_seq[seq]);
        end
        queue_bx.push_back(bx);
        queue_by.push_back(by);
        queue_key.push_back(key_of_seq[seq]);
        queue_due.push_back(cycle + pick(latency_min, latency_max));
      end else if (req_valid !== 1'b0 && req_valid !== 1'b1) begin
        error_count++;
        $display("BENCH ERROR: fill %0d req_valid is unknown", which);
      end

      // beat taken at this edge
      if (rsp_valid && rsp_ready === 1'b1) begin
        if (stray_active) begin
          stray_active = 1'b0;
          stray_count++;
        end else begin
          beat_count++;
          beat_index++;
          if (beat_index == 8) begin
            beat_index = 0;
            void'(queue_bx.pop_front());
            void'(queue_by.pop_front());
            void'(queue_key.pop_front());
            void'(queue_due.pop_front());
          end
        end
      end
      outstanding = queue_bx.size();

      if (stray_request != stray_seen) begin
        stray_seen = stray_request;
        stray_pending = 1'b1;
      end

      // next beat offered
      if (!(rsp_valid && rsp_ready !== 1'b1)) begin
        if (stray_pending && beat_index == 0) begin
          stray_pending = 1'b0;
          stray_active = 1'b1;
          rsp_valid <= 1'b1;
          rsp_data <= {8{32'hDEAD_BEEF}};
        end else if (queue_bx.size() > 0 && cycle + 1 >= queue_due[0] && chance(rsp_valid_pct)) begin
          rsp_valid <= 1'b1;
          rsp_data <= fill_beat(queue_key[0], which, queue_bx[0], queue_by[0], beat_index);
        end else begin
          rsp_valid <= 1'b0;
        end
      end

      req_ready <= chance(req_ready_pct) && !(serial && queue_bx.size() > 0);
    end
  end

endmodule
