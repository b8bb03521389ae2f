// Issue sequencer

module vmac_seq
  import vmac_pkg::*;
#(
  parameter int STORE_CREDITS = 8,
  localparam int FIELDS_W = OP_W - 40,
  localparam int ENTRY_W = 192,
  localparam int LANES_ALL = SLICES * LANES,
  localparam int SLICE_LEVELS = $clog2(LANES),
  localparam int SHIFT_W = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               head_valid,
  input  logic [FIELDS_W-1:0]                head_fields,
  output logic                               head_pop,

  output logic [2:0]                         pattern_index,
  input  logic [ENTRY_W-1:0]                 pattern_entry,
  input  logic [SHIFT_W-1:0]                 block_shift,

  input  logic                               ld_accepted,
  input  logic                               ld_written,
  input  logic                               st_taken,

  output logic [2:0]                         ctl_op,
  output logic                               ctl_bank,
  output logic [ADDR_W-1:0]                  ctl_addr,
  output logic                               ctl_rd,
  output logic                               ctl_cplx,
  output logic                               ctl_half,
  output logic [1:0]                         ctl_bsrc,
  output logic                               ctl_bhalf,
  output logic                               ctl_bbuf,
  output logic [ROW_W-1:0]                   ctl_row,
  output logic                               ctl_pair,
  output logic [ROW_W-1:0]                   ctl_dst,
  output logic                               ctl_clr,
  output logic                               ctl_last,
  output logic                               ctl_newblk,
  output logic                               ctl_move,
  output logic [SLICES-1:0][LANES-1:0]       ctl_sel0,
  output logic [SLICES-1:0][LANES-1:0]       ctl_sel1,
  output logic [SLICES-1:0][LANES-1:0]       ctl_sign,
  output logic [SHIFT_W-1:0]                 ctl_shift,

  output logic                               iss_xbar,
  output logic [1:0]                         iss_xmode,
  output logic [2:0]                         iss_xk,
  output logic                               iss_perm,
  output logic                               iss_perm_first,
  output logic [2:0][LANES_ALL-1:0]          iss_perm_select,
  output logic                               iss_load,
  output logic [7:0]                         iss_count,
  output logic                               iss_err,
  output logic                               iss_norm_first,

  output logic                               busy
);

  // Edges from issue to the last write, cycle 0 starting two edges after
  // issue. NORM counts on until its saturation flag reaches status_sat.
  localparam int MAC_FLIGHT = 11;
  localparam int PERM_FLIGHT = 8;
  localparam int NORM_FLIGHT = 7;
  localparam int BLOAD_FLIGHT = 7;
  localparam int STORE_FLIGHT = 4;
  localparam int FLIGHT_W = 4;

  // Reservation windows, in issue cycles back from the candidate
  localparam int MAC_READ_CLASH = 7;
  localparam int MAC_WRITE_CLASH = 3;
  localparam int MAC_ROW_WINDOW = 9;
  localparam int PERM_ROW_WINDOW = 6;
  localparam int NORM_WRITE_WINDOW = 4;

  // A final write reaches the block shift 15 cycles after a MAC issues
  // (write at 11, slice minimum at 13, spine input at 14, E at 15) and 12
  // after a PERM, so a NORM with bfp issues no earlier than one cycle later
  localparam int MAC_EXP_WAIT = 15;
  localparam int PERM_EXP_WAIT = 12;
  localparam int EXP_WAIT_W = 4;

  localparam int BEATS_W = 9;
  localparam int CREDIT_W = $clog2(STORE_CREDITS + 1);

  typedef struct packed {
    logic [3:0]         opcode;
    logic [7:0]         count;
    logic [8:0]         addr;
    logic [5:0]         acc;
    logic [4:0]         dst;
    logic [2:0]         pattern;
    logic [1:0]         bsrc;
    logic               bbuf;
    logic               bhalf;
    logic [1:0]         xmode;
    logic [2:0]         xk;
    logic               cplx;
    logic               clr;
    logic               last;
    logic               newblk;
    logic               move;
    logic               bfp;
    logic [SHIFT_W-1:0] shift;
    logic               brole;
  } fields_t;

  fields_t                 head;
  fields_t                 op;
  logic                    cand_valid;
  logic                    first;

  logic                    is_mac;
  logic                    is_bload;
  logic                    is_perm;
  logic                    is_norm;
  logic                    is_swap;
  logic                    is_load;
  logic                    is_store;
  logic                    is_err;
  logic                    is_stream;
  logic                    is_xbar;
  logic                    last_uop;
  logic [2:0]              slice_op;
  logic [ADDR_W-1:0]       word;
  logic [ROW_W-1:0]        row;
  logic                    bank;
  logic [BEATS_W-1:0]      load_beats;

  logic                    role;
  logic [MAC_ROW_WINDOW:1] mac_hist;
  logic [2:1]              mac_last_hist;
  logic [2:1]              mac_newblk_hist;
  logic [ROW_W-1:0]        mac_row [1:MAC_ROW_WINDOW];
  logic [PERM_ROW_WINDOW:1] perm_hist;
  logic [ROW_W-1:0]        perm_dst [1:PERM_ROW_WINDOW];
  logic [NORM_WRITE_WINDOW:1] norm_hist;
  logic [BEATS_W-1:0]      beats_unaccepted;
  logic [BEATS_W-1:0]      beats_owed;
  logic [CREDIT_W-1:0]     store_credits;
  logic [EXP_WAIT_W-1:0]   exp_wait;
  logic [EXP_WAIT_W-1:0]   exp_wait_next;
  logic [FLIGHT_W-1:0]     flight;
  logic [FLIGHT_W-1:0]     flight_next;
  logic [FLIGHT_W-1:0]     latency;

  logic                    src_hazard;
  logic                    dst_hazard;
  logic                    load_pending;
  logic                    norm_pending;
  logic                    hold;
  logic                    issue;
  logic                    free;
  logic                    perm_start;
  logic                    pattern_clk;
  logic                    iss_valid;

  assign head = fields_t'(head_fields);

  // Decode the candidate operation
  always_comb begin
    is_err = op.opcode[3] || (op.opcode == OPC_MAC && op.bsrc == 2'd3);
    is_mac = op.opcode == OPC_MAC && !is_err;
    is_bload = op.opcode == OPC_BLOAD;
    is_perm = op.opcode == OPC_PERM;
    is_norm = op.opcode == OPC_NORM;
    is_swap = op.opcode == OPC_SWAP;
    is_load = op.opcode == OPC_LOAD;
    is_store = op.opcode == OPC_STORE;
    is_stream = is_mac || is_perm || is_norm || is_store;
    is_xbar = is_bload || (is_mac && op.bsrc == BSRC_XBAR);
    last_uop = !is_stream || op.count == '0;
  end

  always_comb begin
    slice_op = UOP_NONE;
    if (is_mac) begin
      slice_op = UOP_MAC;
    end else if (is_bload) begin
      slice_op = UOP_BLOAD;
    end else if (is_perm) begin
      slice_op = UOP_PERM;
    end else if (is_norm) begin
      slice_op = UOP_NORM;
    end else if (is_store) begin
      slice_op = UOP_STORE;
    end
  end

  // Form the micro-operation fields
  assign word = (is_mac && op.cplx) ? op.addr[8:1] : op.addr[7:0];
  assign row = (is_mac && op.cplx) ? op.acc[5:1] : op.acc[4:0];
  assign load_beats = BEATS_W'(op.count) + 1'b1;

  always_comb begin
    bank = role;
    if (is_mac) begin
      bank = !role;
    end else if (is_bload) begin
      bank = op.brole ? role : !role;
    end
  end

  // Check the candidate's rows against the writes in flight
  always_comb begin
    src_hazard = 1'b0;
    dst_hazard = 1'b0;
    for (int k = 1; k <= MAC_ROW_WINDOW; k++) begin
      src_hazard = src_hazard || (mac_hist[k] && mac_row[k] == op.acc[4:0]);
      dst_hazard = dst_hazard || (mac_hist[k] && mac_row[k] == op.dst);
    end
    for (int k = 1; k <= PERM_ROW_WINDOW; k++) begin
      src_hazard = src_hazard || (perm_hist[k] && perm_dst[k] == op.acc[4:0]);
      dst_hazard = dst_hazard || (perm_hist[k] && perm_dst[k] == op.dst);
    end
  end

  assign load_pending = beats_owed != '0;
  assign norm_pending = |norm_hist;

  // Hold rules
  always_comb begin
    hold = 1'b0;
    if (is_perm) begin
      hold = mac_hist[MAC_READ_CLASH] || mac_hist[MAC_WRITE_CLASH] || src_hazard || dst_hazard || (op.newblk && first && |mac_last_hist) ||
             (op.last && |mac_newblk_hist);
    end else if (is_norm) begin
      hold = mac_hist[MAC_READ_CLASH] || src_hazard || load_pending || (op.bfp && exp_wait != '0);
    end else if (is_store) begin
      hold = load_pending || norm_pending || store_credits == '0;
    end else if (is_bload) begin
      hold = op.brole && (load_pending || norm_pending);
    end else if (is_load) begin
      hold = norm_pending || beats_unaccepted != '0;
    end else if (is_swap) begin
      hold = load_pending || norm_pending;
    end
  end

  assign issue = cand_valid && !hold;

  // Free the candidate after its last micro-operation
  if (LANES == 4) begin : g_free_four
    assign free = !cand_valid || (issue && last_uop);
  end else begin : g_free_two
    assign free = !cand_valid || (issue && last_uop && (!(is_mac && op.cplx) || op.acc[0]));
  end

  assign head_pop = free && head_valid;

  // Candidate operation and its element counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (free) begin
      cand_valid <= head_valid;
    end
  end

  if (LANES == 4) begin : g_count_four
    always_ff @(posedge clk) begin
      if (head_pop) begin
        op <= head;
        first <= 1'b1;
      end else if (issue) begin
        first <= 1'b0;
        op.count <= op.count - 1'b1;
        op.addr <= op.addr + 1'b1;
        op.acc <= op.acc + 1'b1;
        op.dst <= op.dst + 1'b1;
      end
    end
  end

  // With two lanes, a complex MAC issues each element twice. Its acc field
  // then counts micro-operations, so bit 0 is the part that ctl_pair carries
  // (0 real, 1 imaginary) and bits 5:1 are the row, as with four lanes. The
  // second issue reads the same word again where the first read it.
  if (LANES == 2) begin : g_count_two
    always_ff @(posedge clk) begin
      if (head_pop) begin
        op <= head;
        if (head.opcode == OPC_MAC && head.cplx) begin
          op.acc <= {head.acc[4:0], 1'b0};
        end
        first <= 1'b1;
      end else if (issue) begin
        first <= 1'b0;
        op.acc <= op.acc + 1'b1;
        if (!(is_mac && op.cplx) || op.acc[0]) begin
          op.count <= op.count - 1'b1;
          op.addr <= op.addr + 1'b1;
          op.dst <= op.dst + 1'b1;
        end
      end
    end
  end

  // Issue register to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      ctl_op <= UOP_NONE;
      iss_xbar <= 1'b0;
      iss_perm <= 1'b0;
      iss_perm_first <= 1'b0;
      iss_load <= 1'b0;
      iss_err <= 1'b0;
      iss_norm_first <= 1'b0;
    end else begin
      iss_valid <= issue;
      ctl_op <= issue ? slice_op : UOP_NONE;
      iss_xbar <= issue && is_xbar;
      iss_perm <= issue && is_perm;
      iss_perm_first <= issue && is_perm && first;
      iss_load <= issue && is_load;
      iss_err <= issue && is_err;
      iss_norm_first <= issue && is_norm && first;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ctl_bank <= bank;
      ctl_addr <= word;
      ctl_rd <= !op.cplx || first || !op.addr[0] || op.bsrc == BSRC_XBAR;
      ctl_cplx <= op.cplx;
      ctl_half <= op.addr[0];
      ctl_bsrc <= op.bsrc;
      ctl_bhalf <= op.bhalf;
      ctl_bbuf <= op.bbuf;
      ctl_row <= row;
      ctl_pair <= op.acc[0];
      ctl_dst <= op.dst;
      ctl_clr <= op.clr;
      ctl_last <= op.last;
      ctl_newblk <= op.newblk && first;
      ctl_move <= op.move;
      ctl_shift <= op.bfp ? block_shift : op.shift;
      iss_xmode <= op.xmode;
      iss_xk <= op.xk;
      iss_count <= op.count;
    end
  end

  // Take the whole pattern entry when a PERM starts. With two lanes, level
  // 1 pairs slices and lies in the spine, so the slices' level 1 selects
  // stay clear.
  assign pattern_index = op.pattern;
  assign perm_start = issue && is_perm && first;

  vmac_clock_gate u_pattern_gate (
    .clk       (clk),
    .enable    (perm_start),
    .scan_en   (scan_en),
    .gated_clk (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    ctl_sel0 <= pattern_entry[0 +: LANES_ALL];
    ctl_sel1 <= LANES == 4 ? pattern_entry[32 +: LANES_ALL] : '0;
    ctl_sign <= pattern_entry[160 +: LANES_ALL];
    for (int k = 0; k < 3; k++) begin
      iss_perm_select[k] <= pattern_entry[32*(k+SLICE_LEVELS) +: LANES_ALL];
    end
  end

  // Role bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role <= 1'b0;
    end else if (issue && is_swap) begin
      role <= !role;
    end
  end

  // Reservation history, stage k issued k cycles before the candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_hist <= '0;
      mac_last_hist <= '0;
      mac_newblk_hist <= '0;
      perm_hist <= '0;
      norm_hist <= '0;
    end else begin
      mac_hist <= {mac_hist[MAC_ROW_WINDOW-1:1], issue && is_mac};
      mac_last_hist <= {mac_last_hist[1], issue && is_mac && op.last};
      mac_newblk_hist <= {mac_newblk_hist[1], issue && is_mac && op.newblk && first};
      perm_hist <= {perm_hist[PERM_ROW_WINDOW-1:1], issue && is_perm};
      norm_hist <= {norm_hist[NORM_WRITE_WINDOW-1:1], issue && is_norm};
    end
  end

  always_ff @(posedge clk) begin
    mac_row[1] <= row;
    perm_dst[1] <= op.dst;
    for (int k = 2; k <= MAC_ROW_WINDOW; k++) begin
      mac_row[k] <= mac_row[k-1];
    end
    for (int k = 2; k <= PERM_ROW_WINDOW; k++) begin
      perm_dst[k] <= perm_dst[k-1];
    end
  end

  // Load beats still to be accepted, and still to be written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_unaccepted <= '0;
      beats_owed <= '0;
    end else begin
      beats_unaccepted <= beats_unaccepted + ((issue && is_load) ? load_beats : '0) - BEATS_W'(ld_accepted);
      beats_owed <= beats_owed + ((issue && is_load) ? load_beats : '0) - BEATS_W'(ld_written);
    end
  end

  // Store buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_credits <= CREDIT_W'(STORE_CREDITS);
    end else begin
      store_credits <= store_credits - CREDIT_W'(issue && is_store) + CREDIT_W'(st_taken);
    end
  end

  // Cycles until the block exponent holds every final write issued
  assign exp_wait_next = exp_wait == '0 ? '0 : exp_wait - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_wait <= '0;
    end else if (issue && is_mac && (op.last || (op.newblk && first))) begin
      exp_wait <= EXP_WAIT_W'(MAC_EXP_WAIT);
    end else if (issue && is_perm && (op.last || (op.newblk && first)) && exp_wait_next < EXP_WAIT_W'(PERM_EXP_WAIT)) begin
      exp_wait <= EXP_WAIT_W'(PERM_EXP_WAIT);
    end else begin
      exp_wait <= exp_wait_next;
    end
  end

  // Cycles until the last write of the micro-operations in flight
  always_comb begin
    latency = '0;
    if (is_mac) begin
      latency = FLIGHT_W'(MAC_FLIGHT);
    end else if (is_perm) begin
      latency = FLIGHT_W'(PERM_FLIGHT);
    end else if (is_norm) begin
      latency = FLIGHT_W'(NORM_FLIGHT);
    end else if (is_bload) begin
      latency = FLIGHT_W'(BLOAD_FLIGHT);
    end else if (is_store) begin
      latency = FLIGHT_W'(STORE_FLIGHT);
    end
  end

  assign flight_next = flight == '0 ? '0 : flight - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else if (issue && latency > flight_next) begin
      flight <= latency;
    end else begin
      flight <= flight_next;
    end
  end

  assign busy = cand_valid || iss_valid || flight != '0 || beats_owed != '0;

endmodule
