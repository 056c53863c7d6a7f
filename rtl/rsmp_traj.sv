module rsmp_traj
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 12
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clear,
  input  logic                               cfg_hold,
  input  logic                               quiesce,

  input  logic [TRJ_W-1:0]                   trj_data,
  input  logic                               trj_valid,
  output logic                               trj_ready,

  input  logic [PHASE_W-1:0]                 cfg_doppler_offset,
  input  logic [PHASE_W-1:0]                 cfg_doppler_ratio,
  input  logic [INDEX_W-1:0]                 cfg_resume_lag,

  output logic                               ev_underrun,
  output logic                               ev_seg_underflow,
  output logic                               warmup_done,

  input  logic [INDEX_W-1:0]                 write_count,
  input  logic [INDEX_W-1:0]                 fill_count,
  output logic [INDEX_W-1:0]                 window_base,

  output logic                               read_beat,
  output logic [BANKS-1:0]                   read_enable,
  output logic [BANK_ADDR_W-1:0]             read_word,
  output logic [BANK_ADDR_W-1:0]             read_word_next,
  output logic [2:0]                         read_phase,

  output logic [LANES-1:0][2:0]              lane_select,
  output logic [LANES-1:0][COEF_W-1:0]       lane_mu,
  output logic [LANES-1:0][PHASE_W-1:0]      lane_theta,
  output logic [LANES-1:0]                   lane_valid
);

  localparam int INDEX_LOW = POS_W - INDEX_W;
  localparam int DR_W = 48;
  localparam int DLY_W = 40;
  localparam int HALF_W = 16;
  localparam int DS_LOW = 16;
  localparam int QUEUE_PTR_W = 2;
  localparam int CLAIM_W = 3;
  localparam int XBAR_STAGES = 2;
  localparam int WARMUP_DELAY = XBAR_STAGES + LANE_LATENCY;
  localparam logic [INDEX_W-1:0] WINDOW_LAST = INDEX_W'(WORD_SAMPLES - 1);
  localparam logic [1:0] LAST_BEAT = 2'd2;

  // segment port input register
  logic                   port_take;
  logic                   beat_valid_q;
  logic [TRJ_W-1:0]       beat_data_q;
  logic [1:0]             beat_index_q;
  logic [1:0]             receive_index;
  logic [1:0]             receive_index_next;
  logic [CLAIM_W-1:0]     claims;
  logic [CLAIM_W-1:0]     claims_next;
  logic [CLAIM_W-1:0]     claims_taken;

  // segment queue
  logic [SEGMENT_QUEUE-1:0][LENGTH_W-1:0] queue_count;
  logic [SEGMENT_QUEUE-1:0]               queue_single;
  logic [SEGMENT_QUEUE-1:0][ACCEL_W-1:0]  queue_accel;
  logic [SEGMENT_QUEUE-1:0][STEP_W-1:0]   queue_step;
  logic [SEGMENT_QUEUE-1:0][POS_W-1:0]    queue_start;
  logic [SEGMENT_QUEUE-1:0]               queue_valid;
  logic [QUEUE_PTR_W-1:0]                 queue_head;
  logic [QUEUE_PTR_W-1:0]                 queue_tail;
  logic [LENGTH_W-1:0]                    beat_count_in;
  logic [ACCEL_W-1:0]                     beat_accel_in;
  logic [STEP_W-1:0]                      beat_step_in;
  logic [POS_W-1:0]                       beat_start_in;
  logic [LENGTH_W-1:0]                    head_count;
  logic                                   head_single;
  logic [ACCEL_W-1:0]                     head_accel;
  logic [STEP_W-1:0]                      head_step;
  logic [POS_W-1:0]                       head_start;

  // pointer state
  logic [POS_W-1:0]        position;
  logic [POS_LOW_W-1:0]    position_low;
  logic                    position_carry;
  logic [STEP_W-1:0]       step;
  logic [ACCEL_W-1:0]      accel;
  logic [BEAT_COUNT_W-1:0] beat_number;
  logic [LENGTH_W-1:0]     beats_left;
  logic                    active;
  logic                    starved;

  // pointer loop terms
  logic [INDEX_W-1:0]      index;
  logic [INDEX_W-1:0]      written_margin;
  logic [INDEX_W-1:0]      lag;
  logic                    underrun;
  logic                    resume_ok;
  logic                    hold;
  logic                    run;
  logic                    issue;
  logic                    last_beat;
  logic                    head_valid;
  logic                    load;
  logic                    select_load;
  logic                    select_advance;
  logic                    select_hold;
  logic [POS_W-1:0]        position_advance;
  logic [POS_LOW_W-1:0]    position_low_advance;
  logic                    position_carry_advance;
  logic [STEP_W-1:0]       step_advance;
  logic [POS_W-1:0]        position_load;
  logic [BEAT_COUNT_W-1:0] start_beat;
  logic [POS_W-1:0]        position_next;
  logic [POS_LOW_W-1:0]    position_low_next;
  logic                    position_carry_next;
  logic [STEP_W-1:0]       step_next;
  logic [ACCEL_W-1:0]      accel_next;
  logic [LENGTH_W-1:0]     beats_left_next;
  logic                    last_beat_next;

  // read request
  logic [INDEX_W-3:0]                read_base;
  logic [BANKS-1:0][2:0]             bank_offset;
  logic [BANKS-1:0][INDEX_W-1:0]     bank_age;
  logic [BANKS-1:0]                  bank_written;

  // beat pipeline: copies of P and S keep the loop registers lightly loaded
  logic                              issue_s1;
  logic [POS_W-1:0]                  position_s1;
  logic [POS_W-1:0]                  step_short_s1;
  logic [INDEX_W-1:0]                write_count_s1;
  logic [INDEX_W-1:0]                fill_count_s1;
  logic [LANES-1:0][POS_W-1:0]       lane_position;
  logic [LANES-1:0][INDEX_W-1:0]     lane_index;
  logic [LANES-1:0][COEF_W-1:0]      lane_fraction;
  logic                              issue_s2;
  logic [INDEX_W-1:0]                write_count_s2;
  logic [INDEX_W-1:0]                fill_count_s2;
  logic [LANES-1:0][INDEX_W-1:0]     lane_index_s2;
  logic [LANES-1:0][COEF_W-1:0]      lane_mu_s2;
  logic [LANES-1:0][INDEX_W-1:0]     lane_age;
  logic [LANES-1:0]                  lane_written;
  logic [LANES-1:0][2:0]             lane_first_bank;
  logic [LANES-1:0]                  lane_valid_s3;
  logic [LANES-1:0][2:0]             lane_select_s3;
  logic [LANES-1:0][COEF_W-1:0]      lane_mu_s3;

  // doppler pipeline
  logic        [2*HALF_W-1:0]        deviation_s1;
  logic signed [HALF_W-1:0]          ratio_high;
  logic        [HALF_W-1:0]          ratio_low;
  logic signed [HALF_W-1:0]          deviation_high;
  logic        [HALF_W-1:0]          deviation_low;
  logic signed [2*HALF_W-1:0]        product_high_s2;
  logic signed [2*HALF_W:0]          product_cross_a_s2;
  logic signed [2*HALF_W:0]          product_cross_b_s2;
  logic        [HALF_W-1:0]          product_low_s2;
  logic signed [2*HALF_W+2:0]        upper_sum;
  logic        [PHASE_W-1:0]         frequency_base_s3;
  logic        [PHASE_W-1:0]         frequency_tail_s3;
  logic        [PHASE_W-1:0]         frequency_s4;
  logic                              frequency_valid_s2;
  logic                              frequency_valid_s3;
  logic                              frequency_valid_s4;
  logic        [PHASE_W-1:0]         phase;

  // events
  logic                              underrun_start;
  logic                              underrun_start_s1;
  logic                              underrun_start_s2;
  logic                              underrun_start_s3;
  logic                              warmup_seen;
  logic [WARMUP_DELAY-1:0]           warmup_delay;

  // segment port
  assign port_take = trj_valid & trj_ready;

  always_comb begin
    receive_index_next = receive_index;
    if (port_take) begin
      receive_index_next = (receive_index == LAST_BEAT) ? 2'd0 : receive_index + 2'd1;
    end
  end

  // ready ignores a load in the same cycle, so it rises one cycle late rather than waiting on the loop
  assign claims_taken = claims + CLAIM_W'(port_take & (receive_index == 2'd0));
  assign claims_next = claims + CLAIM_W'(port_take & (receive_index == 2'd0)) - CLAIM_W'(load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trj_ready <= 1'b0;
      receive_index <= 2'd0;
      claims <= '0;
      beat_valid_q <= 1'b0;
      beat_index_q <= 2'd0;
    end else if (clear) begin
      trj_ready <= 1'b0;
      receive_index <= 2'd0;
      claims <= '0;
      beat_valid_q <= 1'b0;
      beat_index_q <= 2'd0;
    end else begin
      trj_ready <= ~quiesce & ~cfg_hold & ((receive_index_next != 2'd0) | (claims_taken < CLAIM_W'(SEGMENT_QUEUE)));
      receive_index <= receive_index_next;
      claims <= claims_next;
      beat_valid_q <= port_take;
      beat_index_q <= receive_index;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      beat_data_q <= trj_data;
    end
  end

  // segment fields in loadable form
  assign beat_count_in = beat_data_q[TRJ_W-1:LENGTH_W] - LENGTH_W'(1);
  assign beat_accel_in = ACCEL_W'(0) - ACCEL_W'(signed'(beat_data_q[LENGTH_W-1:0]));
  assign beat_step_in = (STEP_W'(1) << STEP_FRAC_W) - STEP_W'(signed'(beat_data_q[DR_W-1:0]));
  assign beat_start_in = POS_W'(0) - beat_data_q[DLY_W-1:0];

  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_index_q == 2'd0) begin
      queue_count[queue_tail] <= beat_count_in;
      queue_single[queue_tail] <= beat_count_in == '0;
      queue_accel[queue_tail] <= beat_accel_in;
    end
    if (beat_valid_q && beat_index_q == 2'd1) begin
      queue_step[queue_tail] <= beat_step_in;
    end
    if (beat_valid_q && beat_index_q == LAST_BEAT) begin
      queue_start[queue_tail] <= beat_start_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (clear) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (beat_valid_q && beat_index_q == LAST_BEAT) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + QUEUE_PTR_W'(1);
      end
      if (load) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + QUEUE_PTR_W'(1);
      end
    end
  end

  // hold compare, beside the adders
  assign index = position[POS_W-1:INDEX_LOW];
  assign written_margin = write_count - index - WINDOW_LAST;
  assign lag = write_count - index + INDEX_W'(1);
  assign underrun = written_margin[INDEX_W-1];
  assign resume_ok = $signed({lag[INDEX_W-1], lag}) >= $signed({1'b0, cfg_resume_lag});
  assign hold = underrun | (starved & ~resume_ok);

  assign run = ~clear & ~cfg_hold;
  assign issue = run & active & ~hold;
  assign head_valid = queue_valid[queue_head];
  assign head_count = queue_count[queue_head];
  assign head_single = queue_single[queue_head];
  assign head_accel = queue_accel[queue_head];
  assign head_step = queue_step[queue_head];
  assign head_start = queue_start[queue_head];
  assign load = run & head_valid & (~active | (issue & last_beat));

  // advance
  assign {position_carry_advance, position_low_advance} = {1'b0, position_low} + {1'b0, step[POS_LOW_W-3:0], 2'b00};
  assign position_advance = position + POS_W'(step[STEP_W-1:POS_LOW_W-2]) + POS_W'(position_carry);
  assign step_advance = step + STEP_W'(signed'(accel));

  // segment load: 4N - D, with N counting the beat issued in this cycle
  assign start_beat = head_start[POS_W-1:POS_W-BEAT_COUNT_W] + beat_number + BEAT_COUNT_W'(active);
  assign position_load = {start_beat, head_start[POS_W-BEAT_COUNT_W-1:0]};

  // four-way select; restart when none is chosen
  assign select_load = load;
  assign select_advance = issue & ~load;
  assign select_hold = ~clear & ~load & ~issue;

  assign position_next = ({POS_W{select_load}} & position_load)
                       | ({POS_W{select_advance}} & position_advance)
                       | ({POS_W{select_hold}} & position);
  assign position_low_next = ({POS_LOW_W{select_advance}} & position_low_advance)
                           | ({POS_LOW_W{select_hold}} & position_low);
  assign position_carry_next = (select_advance & position_carry_advance)
                             | (select_hold & position_carry);
  assign step_next = ({STEP_W{select_load}} & head_step)
                   | ({STEP_W{select_advance}} & step_advance)
                   | ({STEP_W{select_hold}} & step);
  assign accel_next = ({ACCEL_W{select_load}} & head_accel)
                    | ({ACCEL_W{select_advance | select_hold}} & accel);
  assign beats_left_next = ({LENGTH_W{select_load}} & head_count)
                         | ({LENGTH_W{select_advance}} & (beats_left - LENGTH_W'(1)))
                         | ({LENGTH_W{select_hold}} & beats_left);

  // last beat of the segment, kept as a flag so that no count compare sits in the loop
  assign last_beat_next = (select_load & head_single)
                        | (select_advance & (beats_left == LENGTH_W'(1)))
                        | (select_hold & last_beat);

  always_ff @(posedge clk) begin
    position <= position_next;
    position_low <= position_low_next;
    position_carry <= position_carry_next;
    step <= step_next;
    accel <= accel_next;
    beats_left <= beats_left_next;
    last_beat <= last_beat_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_number <= '0;
      active <= 1'b0;
      starved <= 1'b0;
    end else if (clear) begin
      beat_number <= '0;
      active <= 1'b0;
      starved <= 1'b0;
    end else begin
      beat_number <= beat_number + BEAT_COUNT_W'(issue);
      active <= load | (active & ~(issue & last_beat));
      starved <= active & hold;
    end
  end

  assign window_base = index;

  // read request
  assign read_base = index[INDEX_W-3:0] - (INDEX_W-2)'(1);

  // a bank whose sample precedes input sample 0 is not read: its word may be the one being written
  for (genvar b = 0; b < BANKS; b++) begin : banks
    assign bank_offset[b] = 3'(b) - read_base[2:0];
    assign bank_age[b] = lag - INDEX_W'(bank_offset[b]);
    assign bank_written[b] = bank_age[b] <= fill_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat <= 1'b0;
      read_enable <= '0;
    end else begin
      read_beat <= issue;
      read_enable <= {BANKS{issue}} & bank_written;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= read_base[INDEX_W-3:3];
    read_word_next <= read_base[INDEX_W-3:3] + BANK_ADDR_W'(1);
    read_phase <= read_base[2:0];
  end

  // lane positions X_k = P + k*SH, one stage after the pointer
  always_ff @(posedge clk) begin
    position_s1 <= position;
    step_short_s1 <= POS_W'(step[STEP_W-1:STEP_FRAC_W-POS_FRAC_W]);
    deviation_s1 <= step[DS_LOW+2*HALF_W-1:DS_LOW];
    write_count_s1 <= write_count;
    fill_count_s1 <= fill_count;
    write_count_s2 <= write_count_s1;
    fill_count_s2 <= fill_count_s1;
    lane_index_s2 <= lane_index;
    lane_mu_s2 <= lane_fraction;
    lane_select_s3 <= lane_first_bank;
    lane_mu_s3 <= lane_mu_s2;
    lane_select <= lane_select_s3;
    lane_mu <= lane_mu_s3;
  end

  for (genvar k = 0; k < LANES; k++) begin : lanes
    assign lane_position[k] = position_s1 + POS_W'(k) * step_short_s1;
    assign lane_index[k] = lane_position[k][POS_W-1:INDEX_LOW];
    assign lane_fraction[k] = lane_position[k][POS_FRAC_W-1:POS_FRAC_W-COEF_W];
    assign lane_age[k] = write_count_s2 - lane_index_s2[k] + INDEX_W'(1);
    assign lane_written[k] = lane_age[k] <= fill_count_s2;
    assign lane_first_bank[k] = lane_index_s2[k][2:0] - 3'd1;
  end

  // warm-up flags: whole window written since the restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_s1 <= 1'b0;
      issue_s2 <= 1'b0;
      lane_valid_s3 <= '0;
      lane_valid <= '0;
    end else if (clear) begin
      issue_s1 <= 1'b0;
      issue_s2 <= 1'b0;
      lane_valid_s3 <= '0;
      lane_valid <= '0;
    end else begin
      issue_s1 <= issue;
      issue_s2 <= issue_s1;
      lane_valid_s3 <= {LANES{issue_s2}} & lane_written;
      lane_valid <= lane_valid_s3;
    end
  end

  // doppler: F = offset + (ratio * DS) >>> 32, DS = S[47:16]
  assign ratio_high = cfg_doppler_ratio[PHASE_W-1:HALF_W];
  assign ratio_low = cfg_doppler_ratio[HALF_W-1:0];
  assign deviation_high = deviation_s1[2*HALF_W-1:HALF_W];
  assign deviation_low = deviation_s1[HALF_W-1:0];

  always_ff @(posedge clk) begin
    product_high_s2 <= ratio_high * deviation_high;
    product_cross_a_s2 <= ratio_high * $signed({1'b0, deviation_low});
    product_cross_b_s2 <= $signed({1'b0, ratio_low}) * deviation_high;
    product_low_s2 <= HALF_W'((2*HALF_W)'(ratio_low * deviation_low) >> HALF_W);
  end

  // only the carry of the low product's upper half reaches bit 32
  assign upper_sum = (2*HALF_W+3)'(product_cross_a_s2) + (2*HALF_W+3)'(product_cross_b_s2) + $signed({(HALF_W+3)'(0), product_low_s2});

  always_ff @(posedge clk) begin
    frequency_base_s3 <= cfg_doppler_offset + PHASE_W'(product_high_s2);
    frequency_tail_s3 <= PHASE_W'(upper_sum >>> HALF_W);
    frequency_s4 <= frequency_base_s3 + frequency_tail_s3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_valid_s2 <= 1'b0;
      frequency_valid_s3 <= 1'b0;
      frequency_valid_s4 <= 1'b0;
      phase <= '0;
    end else if (clear) begin
      frequency_valid_s2 <= 1'b0;
      frequency_valid_s3 <= 1'b0;
      frequency_valid_s4 <= 1'b0;
      phase <= '0;
    end else begin
      frequency_valid_s2 <= issue_s1;
      frequency_valid_s3 <= frequency_valid_s2;
      frequency_valid_s4 <= frequency_valid_s3;
      if (frequency_valid_s4) begin
        phase <= phase + (frequency_s4 << 2);
      end
    end
  end

  // theta leaves one cycle after the other lane fields
  always_ff @(posedge clk) begin
    lane_theta[0] <= phase;
    lane_theta[1] <= phase + frequency_s4;
    lane_theta[2] <= phase + (frequency_s4 << 1);
    // 3F as F + 2F here: a three-input sum, where a four-input 3F register missed 80 MHz by 0.43 ns
    lane_theta[3] <= phase + frequency_s4 + (frequency_s4 << 1);
  end

  // events
  assign underrun_start = run & active & underrun & ~starved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_start_s1 <= 1'b0;
      underrun_start_s2 <= 1'b0;
      underrun_start_s3 <= 1'b0;
      warmup_seen <= 1'b0;
      warmup_delay <= '0;
      warmup_done <= 1'b0;
      ev_underrun <= 1'b0;
      ev_seg_underflow <= 1'b0;
    end else if (clear) begin
      underrun_start_s1 <= 1'b0;
      underrun_start_s2 <= 1'b0;
      underrun_start_s3 <= 1'b0;
      warmup_seen <= 1'b0;
      warmup_delay <= '0;
      warmup_done <= 1'b0;
      ev_underrun <= 1'b0;
      ev_seg_underflow <= 1'b0;
    end else begin
      underrun_start_s1 <= underrun_start;
      underrun_start_s2 <= underrun_start_s1;
      underrun_start_s3 <= underrun_start_s2;
      warmup_seen <= warmup_seen | (|lane_valid_s3);
      warmup_delay <= {warmup_delay[WARMUP_DELAY-2:0], |lane_valid};
      warmup_done <= warmup_done | warmup_delay[WARMUP_DELAY-1];
      ev_underrun <= underrun_start_s3 & warmup_seen;
      ev_seg_underflow <= issue & last_beat & ~head_valid;
    end
  end

endmodule
