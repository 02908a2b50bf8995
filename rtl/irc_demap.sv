// Demapper: turns combined REs into LLRs and accumulates them per codeword
// position across the repetitions of a group, then reads the sums out in
// codeword order when the group closes. Events are taken in order and decide
// per subframe whether LLRs are written or added and which words follow.
module irc_demap
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Events from the ingest
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic        evt_kind,
  input  logic [7:0]  evt_seq,
  // Data REs are counted as they arrive, because the total can change
  // before this subframe's end marker gets here. The averaging and solver
  // fields of the descriptor are not needed here either.
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t       evt_desc,
  input  logic [9:0]  sf_data_total,
  /* verilator lint_on UNUSEDSIGNAL */

  // Combined REs
  input  logic        cmb_valid,
  output logic        cmb_ready,
  input  logic        cmb_end,
  input  logic [31:0] cmb_re,
  input  logic [31:0] cmb_im,
  input  logic [9:0]  cmb_pos,
  input  logic [15:0] cmb_gain,
  input  logic [4:0]  cmb_exp,

  // Responses
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_data,

  // LLR output
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [31:0] llr_data,
  output logic [2:0]  llr_tag
);

  // Four entries keep one read-out word a cycle over the banks' three cycles of latency
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    READOUT,
    STATUS
  } state_t;

  logic gated_clk;
  logic clock_enable;

  // Bank gates
  logic desc_load;
  logic desc_clk;
  logic group_load;
  logic group_clk;

  // Event processing
  state_t     state;
  logic       sf_mod16;
  logic       sf_last;
  logic [7:0] sf_group;
  logic [7:0] sf_scale;
  logic [7:0] seq;
  logic       accept_open;
  logic       wait_drop;
  logic       calc_open;
  logic [9:0] re_count;
  logic       start_group;
  logic       early;
  logic       status_then_wait;
  logic [9:0] count_new;

  // Group
  logic       group_open;
  logic [7:0] group_id;
  logic       group_mod16;
  logic [9:0] high_water;

  // Status word
  logic [9:0]  status_count;
  logic        status_dropped;
  logic        status_readout;
  logic        status_early;
  logic        status_first;
  logic [31:0] status_word;

  // Accumulation
  logic        calc_busy;
  logic        llr_valid_int;
  logic        llr_end;
  logic [9:0]  llr_pos;
  logic [31:0] llr_word;
  logic        acc_add;
  logic        acc_stall;
  logic        end_done;
  logic        banks_busy;
  logic        cmb_fire;

  // Read-out
  logic [9:0]  ro_next;
  logic        ro_read;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic [1:0]  ro_in_flight;
  logic        ro_done;
  logic [2:0]  last_mark;
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [2:0]  queue_count;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic        queue_pop;

  // Output stream
  logic        stream_valid;
  logic        stream_ready;
  logic [31:0] stream_data;
  logic [2:0]  stream_tag;

  // Gate for accumulation and read-out, not for events, status or output
  // The gate follows the data rather than the subframe: it is open while REs
  // arrive or are in flight, and for the read-out and status word
  assign clock_enable = cmb_valid | calc_busy | banks_busy | (queue_count != '0)
                      | (state == READOUT) | (state == STATUS);

  irc_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Events are taken in IDLE, and a drop also while its subframe is awaited
  assign wait_drop = (state == WAIT) & evt_valid & (evt_kind == EVT_DROP);
  assign evt_ready = (state == IDLE) | (wait_drop & accept_open);

  // A dropped subframe sends no RE, so an RE offered while its drop is at
  // the head belongs to the next subframe and must wait for that one's open
  assign calc_open = accept_open & ~wait_drop;
  assign early = group_open & (evt_desc.rep_first | (evt_desc.group != group_id));
  assign count_new = (start_group || re_count > high_water) ? re_count : high_water;
  assign cmb_fire = cmb_valid & cmb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      accept_open <= 1'b0;
      re_count <= '0;
      status_then_wait <= 1'b0;
      group_open <= 1'b0;
      high_water <= '0;
      status_count <= '0;
      status_dropped <= 1'b0;
      status_readout <= 1'b0;
      status_early <= 1'b0;
      status_first <= 1'b0;
    end else begin
      if (cmb_fire && !cmb_end) begin
        re_count <= re_count + 10'd1;
      end
      if (cmb_fire && cmb_end) begin
        accept_open <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (evt_valid && evt_kind == EVT_OPEN) begin
            re_count <= '0;
            status_then_wait <= early;
            if (early) begin
              status_count <= high_water;
              status_dropped <= 1'b0;
              status_readout <= 1'b1;
              status_early <= 1'b1;
              status_first <= 1'b0;
              group_open <= 1'b0;
              high_water <= '0;
              state <= READOUT;
            end else begin
              accept_open <= 1'b1;
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (evt_valid && evt_ready) begin
            accept_open <= 1'b0;
            status_dropped <= 1'b1;
            status_early <= 1'b0;
            status_first <= 1'b0;
            status_then_wait <= 1'b0;
            if (sf_last && group_open) begin
              status_count <= high_water;
              status_readout <= 1'b1;
              group_open <= 1'b0;
              high_water <= '0;
              state <= READOUT;
            end else begin
              status_count <= '0;
              status_readout <= 1'b0;
              state <= STATUS;
            end
          end else if (end_done) begin
            status_dropped <= 1'b0;
            status_early <= 1'b0;
            status_first <= start_group;
            status_then_wait <= 1'b0;
            if (sf_last) begin
              status_count <= count_new;
              status_readout <= 1'b1;
              group_open <= 1'b0;
              high_water <= '0;
              state <= READOUT;
            end else begin
              status_count <= re_count;
              status_readout <= 1'b0;
              group_open <= 1'b1;
              high_water <= count_new;
              state <= STATUS;
            end
          end
        end

        READOUT: begin
          if (ro_done) begin
            state <= STATUS;
          end
        end

        STATUS: begin
          if (stream_ready) begin
            if (status_then_wait) begin
              accept_open <= 1'b1;
              state <= WAIT;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Descriptor copy, taken with the subframe's open event
  assign desc_load = (state == IDLE) & evt_valid & (evt_kind == EVT_OPEN);

  irc_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_load),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_mod16 <= 1'b0;
      sf_last <= 1'b0;
      sf_group <= '0;
      sf_scale <= '0;
      seq <= '0;
      start_group <= 1'b0;
    end else begin
      sf_mod16 <= evt_desc.mod16;
      sf_last <= evt_desc.rep_last;
      sf_group <= evt_desc.group;
      sf_scale <= evt_desc.llr_scale;
      seq <= evt_seq;
      start_group <= evt_desc.rep_first | ~group_open | early;
    end
  end

  // Open group, taken when its subframe's end marker leaves the banks
  assign group_load = (state == WAIT) & end_done & ~(evt_valid & evt_ready);

  irc_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_load),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_id <= '0;
      group_mod16 <= 1'b0;
    end else begin
      group_id <= sf_group;
      group_mod16 <= sf_mod16;
    end
  end

  // An early close reports the group it read out
  assign status_word = {
    seq,
    status_early ? group_id : sf_group,
    ~status_early & sf_last,
    status_first,
    status_early ? group_mod16 : sf_mod16,
    status_early,
    status_readout,
    status_dropped,
    status_count
  };

  // LLRs
  irc_llr_calc u_calc (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_open(calc_open),
    .in_valid(cmb_valid),
    .in_ready(cmb_ready),
    .in_end(cmb_end),
    .in_re(cmb_re),
    .in_im(cmb_im),
    .in_pos(cmb_pos),
    .in_gain(cmb_gain),
    .in_exp(cmb_exp),
    .mod16(sf_mod16),
    .llr_scale(sf_scale),
    .out_hold(acc_stall),
    .out_valid(llr_valid_int),
    .out_end(llr_end),
    .out_pos(llr_pos),
    .out_llr(llr_word),
    .busy(calc_busy)
  );

  // Positions past the high-water mark are written, not added
  assign acc_add = ~start_group & (llr_pos < high_water);

  irc_llr_banks u_banks (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .acc_valid(llr_valid_int & ~llr_end),
    .acc_end(llr_valid_int & llr_end),
    .acc_add(acc_add),
    .acc_pos(llr_pos),
    .acc_llr(llr_word),
    .acc_stall(acc_stall),
    .end_done(end_done),
    .ro_read(ro_read),
    .ro_pos(ro_next),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .busy(banks_busy)
  );

  // Read-out, one word a cycle while the queue has room for every word in flight
  assign queue_pop = stream_ready & (queue_count != '0) & (state != STATUS);
  assign ro_read = (state == READOUT) & (ro_next != status_count)
                 & ((3'(queue_count) + 3'(ro_in_flight)) < (3'(QUEUE_DEPTH) + 3'(queue_pop)));
  assign ro_done = (ro_next == status_count) & (ro_in_flight == '0) & (queue_count == '0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_next <= '0;
      ro_in_flight <= '0;
      last_mark <= '0;
    end else begin
      if (state != READOUT) begin
        ro_next <= '0;
      end else if (ro_read) begin
        ro_next <= ro_next + 10'd1;
      end
      ro_in_flight <= ro_in_flight + 2'(ro_read) - 2'(ro_valid);
      last_mark <= {last_mark[1:0], ro_read & (ro_next == status_count - 10'd1)};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      if (ro_valid) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(ro_valid) - 3'(queue_pop);
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        entry_load;
    logic        entry_clk;
    logic [32:0] entry;

    assign entry_load = ro_valid & (queue_write == 2'(k));

    irc_clock_gate u_entry_gate (
      .clk(gated_clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {last_mark[2], ro_data};
      end
    end

    assign queue_last[k] = entry[32];
    assign queue_data[k] = entry[31:0];
  end

  // LLR and status stream
  assign stream_valid = (state == STATUS) | (queue_count != '0);
  assign stream_data = (state == STATUS) ? status_word : queue_data[queue_read];
  assign stream_tag = (state == STATUS) ? {1'b1, OUT_STATUS} : {queue_last[queue_read], OUT_LLR};

  irc_output_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_data(stream_data),
    .stream_tag(stream_tag),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_tag(llr_tag)
  );

endmodule
