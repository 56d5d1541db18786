`timescale 1ns/1ps

module mstx_tb;

  // SETTINGS
  localparam real CORE_RESET_NS = 40.0;         // minimum length of core_rst_n
  localparam real TEST_RESET_NS = 45.0;         // the same in test mode, without the release cycle
  localparam real FAB_RESET_NS  = 40.0;         // minimum length of fab_rst_n
  localparam real FAB_PERIOD_NS = 10.0;
  localparam real FAB_OFFSET_NS = 1.3;
  localparam real WATCHDOG_NS   = 300000.0;     // longest time without any transfer
  localparam real LIMIT_NS      = 4000000.0;    // longest run

  localparam int VEC_WORDS   = 1 << 18;
  localparam int MAX_FRAMES  = 2048;
  localparam int MAX_KEYS    = 64;
  localparam int MAX_PHASES  = 16;
  localparam int FRAME_WORDS = 12;
  localparam int KEY_WORDS   = 10;
  localparam int PHASE_WORDS = 64;
  localparam int SCRIPT      = 64;
  localparam int LONG_WAIT   = 40;              // four operation times
  localparam int ROOM_READ_AHEAD = 6;           // descriptor, read register, tags, channel queue and output register
  localparam int BLOCK0_BEAT = 3;               // input beat that completes plaintext block 0 (bytes 12 to 27)
  localparam int RELEASE_CYCLES = 14;           // block 0 packed, operation chosen, rounds and hand-off

  // vector flags, as written by tests/cases/gen_vectors.py
  localparam int FRAME_DISCARD    = 1;
  localparam int FRAME_HOLD_LATE  = 2;          // the queue manager's hold starts after the second beat
  localparam int FRAME_MAC_STALL  = 4;          // MAC ready low for MAC_STALL cycles once byte 28 is taken
  localparam int BOUND_SHIFT      = 8;          // express bound case in bits 15:8 of the frame flags
  localparam int PAUSE_SHIFT      = 16;         // cycles held after the first (or second) beat, in bits 31:16
  localparam int MAC_STALL        = 120;
  localparam int KEY_BAD          = 1;
  localparam int KEY_INTERRUPTED  = 2;
  localparam int KEY_BACKGROUND   = 4;
  localparam int KEY_TRIGGERED    = 8;
  localparam int PHASE_CORE_RESET = 1;
  localparam int PHASE_FAB_RESET  = 2;
  localparam int PHASE_CONFIG     = 4;
  localparam int PHASE_SWEEP      = 8;
  localparam int PHASE_BEAT_ROUND = 16;
  localparam int PHASE_TEST_MODE  = 32;
  localparam int PHASE_CUT_BUSY   = 64;
  localparam int TRIGGER_NONE     = 0;
  localparam int TRIGGER_BEAT     = 1;
  localparam int TRIGGER_DONE     = 2;
  localparam int TRIGGER_QUIET    = 3;          // every frame ahead of the trigger frame received
  localparam int BOUND_CASES      = 7;
  localparam int BOUND_LOAD       = 4;
  localparam int EXPRESS_BOUND    = 32;

  // vector fields: frame table, key table and phase table entries
  localparam int FR_STREAM        = 0;
  localparam int FR_SA            = 1;
  localparam int FR_LEN           = 2;
  localparam int FR_PHASE         = 3;
  localparam int FR_FLAGS         = 4;
  localparam int FR_IN            = 5;          // word address of the input frame
  localparam int FR_OUT           = 6;          // word address of the expected output frame
  localparam int FR_PN            = 7;
  localparam int FR_TRIGGER       = 8;
  localparam int FR_TRIGGER_FRAME = 9;
  localparam int FR_TRIGGER_BEAT  = 10;
  localparam int FR_DELAY         = 11;         // cycles from the trigger to the first offer
  localparam int KY_SA            = 0;
  localparam int KY_KEY           = 1;          // four words, most significant first
  localparam int KY_PHASE         = 5;
  localparam int KY_FLAGS         = 6;
  localparam int KY_ARG           = 7;          // delay in cycles, or the word count of a bad key
  localparam int KY_TRIGGER_FRAME = 8;
  localparam int KY_TRIGGER_BEAT  = 9;
  localparam int PH_FLAGS         = 0;
  localparam int PH_SCI           = 1;          // system MAC bytes 0..3, then bytes 4..5
  localparam int PH_PORT_ID       = 3;
  localparam int PH_PN_WRITES     = 8;          // two pairs of SA and value, SA 0xFF for none
  localparam int PH_CUT_AFTER     = 12;         // frames received before a reset cuts the phase, 0 for none
  localparam int PH_CUT_DELAY     = 13;
  localparam int PH_FAB_AFTER     = 14;         // frames received before a fabric reset, 0 for none
  localparam int PH_VALID         = 15;         // expected at the end of the phase from here on
  localparam int PH_IRQ           = 16;
  localparam int PH_PN_CARE       = 17;         // SAs whose next PN is defined
  localparam int PH_NEXT_PN       = 18;
  localparam int PH_FRAMES        = 34;
  localparam int PH_DISCARDS      = 44;
  localparam int PH_KEYS_VALID    = 49;         // SA_VALID once the phase's keys are installed
  localparam int PH_HELD          = 50;         // channels held unread from the phase's start
  localparam int PH_HELD_CYCLES   = 51;         // most cycles they stay held
  localparam int PH_PACED         = 52;         // channels pulled at line rate, the others as the run's MAC mode
  localparam int PH_PREEMPTS_CARE = 53;         // ports whose PREEMPTS count over the phase is known
  localparam int PH_PREEMPTS      = 54;         // five words, one a port

  // frame states
  localparam int F_WAIT    = 0;
  localparam int F_READY   = 1;
  localparam int F_SENDING = 2;
  localparam int F_IN      = 3;
  localparam int F_DONE    = 4;
  localparam int F_LOST    = 5;

  // queue manager policies and MAC modes
  localparam int QM_FRAME    = 0;
  localparam int QM_PRIORITY = 1;
  localparam int QM_BEAT     = 2;
  localparam int MAC_ALWAYS  = 0;
  localparam int MAC_RANDOM  = 1;
  localparam int MAC_LINE    = 2;
  localparam int MM_IDLE     = 0;
  localparam int MM_EXPRESS  = 1;
  localparam int MM_FRAGMENT = 2;

  // FRAGMENT register checks: a field's values over one read's window, and the state of a port at a read
  localparam int FRAG_VALUES   = 64;
  localparam int FS_IDLE       = 0;             // no preemptable frame yet
  localparam int FS_BEFORE     = 1;             // the lane's frame has not shown its first beat
  localparam int FS_AHEAD      = 2;             // the lane is on a later frame than the MAC channel
  localparam int FS_FIRST      = 3;
  localparam int FS_SUSPENDED  = 4;             // mid-frame, express beats taken since its last beat
  localparam int FS_RESUMED    = 5;
  localparam int FS_END        = 6;             // fewer than 64 bytes left
  localparam int FS_AFTER      = 7;
  localparam int FRAG_STATES   = 8;

  // registers
  localparam [11:0] R_ID         = 12'h000;
  localparam [11:0] R_STATUS     = 12'h004;
  localparam [11:0] R_IRQ_STATUS = 12'h008;
  localparam [11:0] R_IRQ_ENABLE = 12'h00C;
  localparam [11:0] R_SCI_HI     = 12'h010;
  localparam [11:0] R_SCI_LO     = 12'h014;
  localparam [11:0] R_PORT_ID    = 12'h018;
  localparam [11:0] R_SA_VALID   = 12'h100;
  localparam [11:0] R_SA_PN      = 12'h140;
  localparam [11:0] R_FRAMES     = 12'h180;
  localparam [11:0] R_DISCARDS   = 12'h1C0;
  localparam [11:0] R_PREEMPTS   = 12'h1E0;
  localparam [11:0] R_FRAGMENT   = 12'h200;
  localparam [1:0] T_IDLE   = 2'b00;
  localparam [1:0] T_BUSY   = 2'b01;
  localparam [1:0] T_NONSEQ = 2'b10;
  localparam [1:0] T_SEQ    = 2'b11;

  // CLOCKS, RESETS AND PORTS
  reg          core_clk;
  reg          fab_clk;
  reg          core_rst_n;
  reg          fab_rst_n;
  real         period_ns;

  reg          qm_valid;
  wire [9:0]   qm_ready;
  reg  [63:0]  qm_data;
  reg          qm_sof;
  reg          qm_eof;
  reg  [2:0]   qm_bytes;
  reg  [2:0]   qm_port;
  reg          qm_express;
  reg  [3:0]   qm_sa;
  reg  [10:0]  qm_len;

  reg          key_valid;
  wire         key_ready;
  reg  [31:0]  key_data;
  reg  [3:0]   key_sa;
  reg          key_last;

  reg  [9:0]   mac_ready;                       // index 2*port+express
  wire [9:0]   mac_valid;
  wire [9:0]   mac_last;
  wire [9:0]   mac_keep;
  wire [159:0] mac_data;

  reg          ahb_hsel;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [2:0]   ahb_hburst;
  reg  [3:0]   ahb_hprot;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  reg          bus_other;                       // another slave owns the data phase
  reg          other_ready;

  reg          scan_en;
  reg          test_mode;
  reg  [8:0]   scan_in;
  wire [8:0]   scan_out;

  assign ahb_hready = bus_other ? other_ready : ahb_hreadyout;

  initial begin
    period_ns = 7.5;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // DESIGN
  mstx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .qm_valid      (qm_valid),
    .qm_ready      (qm_ready),
    .qm_data       (qm_data),
    .qm_sof        (qm_sof),
    .qm_eof        (qm_eof),
    .qm_bytes      (qm_bytes),
    .qm_port       (qm_port),
    .qm_express    (qm_express),
    .qm_sa         (qm_sa),
    .qm_len        (qm_len),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_sa        (key_sa),
    .key_last      (key_last),
    .mac0_e_valid  (mac_valid[1]),
    .mac0_e_ready  (mac_ready[1]),
    .mac0_e_data   (mac_data[16*1 +: 16]),
    .mac0_e_last   (mac_last[1]),
    .mac0_e_keep   (mac_keep[1]),
    .mac0_p_valid  (mac_valid[0]),
    .mac0_p_ready  (mac_ready[0]),
    .mac0_p_data   (mac_data[16*0 +: 16]),
    .mac0_p_last   (mac_last[0]),
    .mac0_p_keep   (mac_keep[0]),
    .mac1_e_valid  (mac_valid[3]),
    .mac1_e_ready  (mac_ready[3]),
    .mac1_e_data   (mac_data[16*3 +: 16]),
    .mac1_e_last   (mac_last[3]),
    .mac1_e_keep   (mac_keep[3]),
    .mac1_p_valid  (mac_valid[2]),
    .mac1_p_ready  (mac_ready[2]),
    .mac1_p_data   (mac_data[16*2 +: 16]),
    .mac1_p_last   (mac_last[2]),
    .mac1_p_keep   (mac_keep[2]),
    .mac2_e_valid  (mac_valid[5]),
    .mac2_e_ready  (mac_ready[5]),
    .mac2_e_data   (mac_data[16*5 +: 16]),
    .mac2_e_last   (mac_last[5]),
    .mac2_e_keep   (mac_keep[5]),
    .mac2_p_valid  (mac_valid[4]),
    .mac2_p_ready  (mac_ready[4]),
    .mac2_p_data   (mac_data[16*4 +: 16]),
    .mac2_p_last   (mac_last[4]),
    .mac2_p_keep   (mac_keep[4]),
    .mac3_e_valid  (mac_valid[7]),
    .mac3_e_ready  (mac_ready[7]),
    .mac3_e_data   (mac_data[16*7 +: 16]),
    .mac3_e_last   (mac_last[7]),
    .mac3_e_keep   (mac_keep[7]),
    .mac3_p_valid  (mac_valid[6]),
    .mac3_p_ready  (mac_ready[6]),
    .mac3_p_data   (mac_data[16*6 +: 16]),
    .mac3_p_last   (mac_last[6]),
    .mac3_p_keep   (mac_keep[6]),
    .mac4_e_valid  (mac_valid[9]),
    .mac4_e_ready  (mac_ready[9]),
    .mac4_e_data   (mac_data[16*9 +: 16]),
    .mac4_e_last   (mac_last[9]),
    .mac4_e_keep   (mac_keep[9]),
    .mac4_p_valid  (mac_valid[8]),
    .mac4_p_ready  (mac_ready[8]),
    .mac4_p_data   (mac_data[16*8 +: 16]),
    .mac4_p_last   (mac_last[8]),
    .mac4_p_keep   (mac_keep[8]),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in_0     (scan_in[0]),
    .scan_in_1     (scan_in[1]),
    .scan_in_2     (scan_in[2]),
    .scan_in_3     (scan_in[3]),
    .scan_in_4     (scan_in[4]),
    .scan_in_5     (scan_in[5]),
    .scan_in_6     (scan_in[6]),
    .scan_in_7     (scan_in[7]),
    .scan_in_8     (scan_in[8]),
    .scan_out_0    (scan_out[0]),
    .scan_out_1    (scan_out[1]),
    .scan_out_2    (scan_out[2]),
    .scan_out_3    (scan_out[3]),
    .scan_out_4    (scan_out[4]),
    .scan_out_5    (scan_out[5]),
    .scan_out_6    (scan_out[6]),
    .scan_out_7    (scan_out[7]),
    .scan_out_8    (scan_out[8])
  );

  // RUN STATE
  string       test;
  string       run_name;
  int          seed;
  int          trace;                           // stream whose beats are printed, -1 none
  bit          started;
  bit          finished;
  int          qm_policy;
  bit          qm_rotate;                       // preemptable streams served a beat at a time
  int          qm_gap_pct;
  int          mac_mode;
  int          key_gap_pct;
  longint      cycle;
  real         last_progress_ns;
  real         core_reset_at;
  real         fab_reset_at;
  bit          core_flushed;
  bit          reset_seen;                      // outputs are judged only once core_rst_n has fallen
  int unsigned rng_state;

  logic [31:0] vec [0:VEC_WORDS-1];
  int          frame_count;
  int          received_below;                  // frames ahead of this one all received or lost
  int          frame_base;
  int          key_count;
  int          key_base;
  int          phase_count;
  int          phase_base;

  // frames
  int          fr_state       [0:MAX_FRAMES-1];
  longint      fr_ready_at    [0:MAX_FRAMES-1];
  int          fr_beats       [0:MAX_FRAMES-1];
  longint      fr_first_offer [0:MAX_FRAMES-1];
  longint      fr_sof_at      [0:MAX_FRAMES-1];
  longint      fr_byte28_at   [0:MAX_FRAMES-1];
  longint      fr_block0_at   [0:MAX_FRAMES-1];
  longint      fr_moved_at    [0:MAX_FRAMES-1];  // last beat moved from the queue manager
  longint      fr_shown_at    [0:MAX_FRAMES-1];  // first cycle with the frame's first beat valid at its MAC channel
  longint      fr_beat_at     [0:MAX_FRAMES-1][0:1];
  longint      fr_done_at     [0:MAX_FRAMES-1];
  int          fr_waits       [0:MAX_FRAMES-1];  // long stretches of valid low in mid-frame with the MAC ready

  // streams
  int          st_frames [0:9][0:MAX_FRAMES-1];
  int          st_total  [0:9];
  int          st_head   [0:9];
  int          rx_ptr    [0:9];
  int          rx_frame  [0:9];
  int          rx_pos    [0:9];
  int          rx_bad    [0:9];                 // differing bytes of the frame being received
  string       rx_spans  [0:9];
  int          rx_span_start [0:9];
  int          qm_current;
  int          qm_current_p;

  // phases
  int          released_phase;
  longint      release_cycle;
  int          phase_frames  [0:MAX_PHASES-1];
  int          phase_done    [0:MAX_PHASES-1];
  int          phase_rx      [0:MAX_PHASES-1];
  int          phase_keys    [0:MAX_PHASES-1];
  int          phase_sent    [0:MAX_PHASES-1];
  int          phase_first   [0:MAX_PHASES-1];

  // key port
  int          key_state   [0:MAX_KEYS-1];      // 0 idle, 1 queued, 2 offered, 3 sent
  longint      key_due     [0:MAX_KEYS-1];
  longint      key_offered [0:MAX_KEYS-1];
  int          key_queue   [0:MAX_KEYS-1];
  int          key_head;
  int          key_tail;
  int          key_current;
  int          key_word;
  bit          key_hold;
  longint      key_sa_since;

  // frames of each SA in the engine, seen from the queue manager
  int          sa_open       [0:15];
  longint      sa_busy_from  [0:15];
  longint      sa_busy_until [0:15];

  // MAC channels
  reg  [9:0]   prev_valid;
  reg  [9:0]   prev_ready;
  reg  [9:0]   prev_last;
  reg  [9:0]   prev_keep;
  reg  [159:0] prev_data;
  bit          prev_live;
  bit          hold_mid_frame;                  // ready held low on channels in mid-frame
  reg  [9:0]   mac_hold;
  longint      mac_stall_until [0:9];
  reg  [9:0]   held_channels;                   // held unread while holding is set
  bit          holding;
  longint      held_until;
  reg  [9:0]   paced_channels;
  longint      paced_due [0:9];
  int          mm_state  [0:4];
  longint      mm_due    [0:4];
  int          mm_frag   [0:4];
  int          mm_preempts [0:4];
  int          express_shown [0:4];             // express frame of the port whose first beat was offered, -1 none
  longint      express_shown_at [0:4];

  // FRAGMENT registers, seen from the ports
  bit          frag_watch;                      // reader active during a phase's traffic
  int          frag_lane     [0:4];             // last preemptable frame whose first beat moved, -1 none
  int          frag_before   [0:4];             // the frame before it on the stream, -1 none
  int          frag_mac      [0:4];             // frame on the preemptable channel or the last one it finished
  int          frag_taken    [0:4];             // its bytes taken since its first beat or the last express beat
  bit          frag_resumed  [0:4];             // express beats were taken in the middle of it
  bit          frag_due      [0:4];
  int          frag_port;                       // port of the read in flight, -1 none
  bit          frag_open;                       // between that read's address phase and its response
  int          frag_taken_n;
  int          frag_left_n;
  int          frag_taken_seen [0:FRAG_VALUES-1];
  int          frag_left_seen  [0:FRAG_VALUES-1];
  int          frag_reads    [0:FRAG_STATES-1][0:4];
  int          frag_misses;
  string       frag_first_miss;

  // misses of the held-channel phases and of the PREEMPTS counts
  int          held_misses;
  string       held_first_miss;
  int          preempts_before [0:4];
  int          preempt_misses;
  string       preempt_misses_seen;

  // FIFO room reserved on each stream, seen from both sides of the engine
  int          room_charged [0:9];
  int          room_read    [0:9];
  int          room_worst   [0:9];
  longint      idle_since   [0:9];

  // statistics
  longint      bytes_in;
  longint      bytes_out;
  int          frames_rx;
  int          frames_lost;
  int          frames_discarded;
  int          keys_sent;
  int          ahb_transfers;
  int          core_resets;
  int          fab_resets;
  int          group_sofs;
  longint      window_cycle [0:1];
  longint      window_bytes [0:1];
  real         window_ns    [0:1];
  longint      port0_first_ns;
  longint      port0_last_ns;
  longint      port0_bytes;
  longint      release_first [0:1];             // fewest cycles from a frame's fourth beat to its first MAC beat, per channel
  int          release_frame [0:1];

  // AHB script
  int          sc_n;
  bit          sc_sel   [0:SCRIPT-1];
  bit [1:0]    sc_trans [0:SCRIPT-1];
  bit          sc_write [0:SCRIPT-1];
  bit [11:0]   sc_addr  [0:SCRIPT-1];
  bit [2:0]    sc_size  [0:SCRIPT-1];
  bit [31:0]   sc_wdata [0:SCRIPT-1];
  int          sc_wait  [0:SCRIPT-1];
  bit [31:0]   sc_rdata [0:SCRIPT-1];
  bit          sc_resp  [0:SCRIPT-1];
  bit          ahb_busy;

  // AHB monitor
  bit          mon_live;
  bit          mon_data_phase;
  bit          mon_error_first;
  bit          mon_fabric;
  bit          mon_bad;
  bit [11:0]   mon_addr;
  int          mon_cycles;

  // FAILURE
  task automatic fail(input string why);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", run_name, why, $realtime, cycle);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int n);
    return int'(random_word() % n);
  endfunction

  // VECTORS
  function automatic logic [31:0] frame_word(input int f, input int i);
    return vec[frame_base + FRAME_WORDS * f + i];
  endfunction

  function automatic int f_stream(input int f);  return int'(frame_word(f, FR_STREAM)); endfunction
  function automatic int f_sa(input int f);      return int'(frame_word(f, FR_SA)); endfunction
  function automatic int f_len(input int f);     return int'(frame_word(f, FR_LEN)); endfunction
  function automatic int f_phase(input int f);   return int'(frame_word(f, FR_PHASE)); endfunction
  function automatic bit f_discard(input int f); return (frame_word(f, FR_FLAGS) & FRAME_DISCARD) != 0; endfunction
  function automatic int f_bound(input int f);   return int'(frame_word(f, FR_FLAGS) >> BOUND_SHIFT) & 8'hFF; endfunction
  function automatic int f_pause(input int f);   return int'(frame_word(f, FR_FLAGS) >> PAUSE_SHIFT); endfunction
  function automatic int f_hold_beats(input int f); return (frame_word(f, FR_FLAGS) & FRAME_HOLD_LATE) != 0 ? 2 : 1; endfunction
  function automatic bit f_mac_stall(input int f); return (frame_word(f, FR_FLAGS) & FRAME_MAC_STALL) != 0; endfunction

  function automatic string bound_name(input int b);
    case (b)
      1:       return "R2-6";
      2:       return "R3-3";
      3:       return "R3-4";
      4:       return "R3-4-load";
      5:       return "held-channel";
      6:       return "line-rate";
      default: return $sformatf("%0d", b);
    endcase
  endfunction

  function automatic logic [31:0] key_word_at(input int k, input int i);
    return vec[key_base + KEY_WORDS * k + i];
  endfunction

  function automatic logic [31:0] phase_word(input int p, input int i);
    return vec[phase_base + PHASE_WORDS * p + i];
  endfunction

  function automatic int param(input int i);
    return int'(vec[16 + i]);
  endfunction

  function automatic logic [7:0] byte_at(input int base, input int i);
    logic [31:0] word;
    word = vec[base + i / 4];
    return word[31 - 8 * (i % 4) -: 8];
  endfunction

  function automatic logic [7:0] in_byte(input int f, input int i);
    return byte_at(int'(frame_word(f, FR_IN)), i);
  endfunction

  function automatic logic [7:0] out_byte(input int f, input int i);
    return byte_at(int'(frame_word(f, FR_OUT)), i);
  endfunction

  // string literals of different lengths in a ?: would be padded to the longer one
  function automatic string pick(input bit choice, input string yes, input string no);
    if (choice) return yes;
    return no;
  endfunction

  function automatic string stream_name(input int s);
    if (s % 2) return $sformatf("stream %0d (port %0d express)", s, s / 2);
    return $sformatf("stream %0d (port %0d preemptable)", s, s / 2);
  endfunction

  function automatic string reg_name(input [11:0] addr);
    if (addr >= R_SA_PN && addr < R_SA_PN + 64) return $sformatf("SA_PN%0d", (addr - R_SA_PN) / 4);
    if (addr >= R_FRAMES && addr < R_FRAMES + 40) return $sformatf("FRAMES%0d", (addr - R_FRAMES) / 4);
    if (addr >= R_DISCARDS && addr < R_DISCARDS + 20) return $sformatf("DISCARDS%0d", (addr - R_DISCARDS) / 4);
    if (addr >= R_PREEMPTS && addr < R_PREEMPTS + 20) return $sformatf("PREEMPTS%0d", (addr - R_PREEMPTS) / 4);
    if (addr >= R_FRAGMENT && addr < R_FRAGMENT + 20) return $sformatf("FRAGMENT%0d", (addr - R_FRAGMENT) / 4);
    if (addr >= R_PORT_ID && addr < R_PORT_ID + 20) return $sformatf("PORT_ID%0d", (addr - R_PORT_ID) / 4);
    case (addr)
      R_ID:         return "ID";
      R_STATUS:     return "STATUS";
      R_IRQ_STATUS: return "IRQ_STATUS";
      R_IRQ_ENABLE: return "IRQ_ENABLE";
      R_SCI_HI:     return "SCI_MAC_HI";
      R_SCI_LO:     return "SCI_MAC_LO";
      R_SA_VALID:   return "SA_VALID";
      default:      return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // an address of the register table, taken as a 32-bit access
  function automatic bit reg_mapped(input [11:0] addr);
    if (addr[1:0] != 2'b00) return 0;
    if (addr <= 12'h028) return 1;
    if (addr == R_SA_VALID) return 1;
    if (addr >= R_SA_PN && addr < R_SA_PN + 64) return 1;
    if (addr >= R_FRAMES && addr < R_FRAMES + 40) return 1;
    if (addr >= R_DISCARDS && addr < R_DISCARDS + 20) return 1;
    if (addr >= R_PREEMPTS && addr < R_PREEMPTS + 20) return 1;
    if (addr >= R_FRAGMENT && addr < R_FRAGMENT + 20) return 1;
    return 0;
  endfunction

  // SA x is surely in the engine: a frame of it is past its first beat and short of its last beat's encryption
  function automatic bit sa_busy(input int sa);
    if (sa_open[sa] > 0 && cycle >= sa_busy_from[sa]) return 1;
    return cycle <= sa_busy_until[sa];
  endfunction

  // STREAM HEADS
  function automatic int head_frame(input int s);
    int f;
    while (st_head[s] < st_total[s]) begin
      f = st_frames[s][st_head[s]];
      if (fr_state[f] == F_LOST || fr_state[f] >= F_IN) st_head[s] = st_head[s] + 1;
      else break;
    end
    if (st_head[s] >= st_total[s]) return -1;
    f = st_frames[s][st_head[s]];
    if (f_phase(f) != released_phase) return -1;
    return f;
  endfunction

  function automatic int next_output(input int s);
    int f;
    while (rx_ptr[s] < st_total[s]) begin
      f = st_frames[s][rx_ptr[s]];
      if (fr_state[f] == F_LOST || fr_state[f] == F_DONE || f_discard(f)) rx_ptr[s] = rx_ptr[s] + 1;
      else return f;
    end
    return -1;
  endfunction

  // CORE RESET FLUSH
  // Frames in the engine are lost at a core reset, and so is every frame of a released phase not yet sent.
  task automatic flush_core();
    for (int f = 0; f < frame_count; f++) begin
      if (f_phase(f) <= released_phase && fr_state[f] != F_DONE && fr_state[f] != F_LOST) begin
        fr_state[f] = F_LOST;
        frames_lost++;
        phase_done[f_phase(f)] = phase_done[f_phase(f)] + 1;
      end
    end
    for (int s = 0; s < 10; s++) begin
      rx_frame[s] = -1;
      rx_pos[s] = 0;
      rx_bad[s] = 0;
    end
    for (int sa = 0; sa < 16; sa++) begin
      sa_open[sa] = 0;
      sa_busy_until[sa] = -1;
    end
    for (int p = 0; p < 5; p++) begin
      mm_state[p] = MM_IDLE;
      mm_frag[p] = 0;
      express_shown[p] = -1;
      fragment_clear(p);
    end
    for (int s = 0; s < 10; s++) begin
      room_charged[s] = 0;
      room_read[s] = 0;
      idle_since[s] = -1;
    end
    if (key_current >= 0) begin
      key_state[key_current] = 3;
      if ((int'(key_word_at(key_current, KY_FLAGS)) & (KEY_BACKGROUND | KEY_TRIGGERED)) != 0)
        phase_sent[int'(key_word_at(key_current, KY_PHASE))]++;
      key_current = -1;
    end
    key_hold = 0;
    prev_live = 0;
    hold_mid_frame = 0;
    mac_hold = 0;
    for (int s = 0; s < 10; s++) mac_stall_until[s] = 0;
    core_flushed = 1;
  endtask

  // MAC CHANNELS
  function automatic string frame_report(input int s, input int f, input string also);
    string spans;
    spans = rx_spans[s];
    if (rx_span_start[s] >= 0) spans = {spans, $sformatf(" %0d..%0d", rx_span_start[s], rx_pos[s] - 1)};
    return $sformatf("%s frame %0d (len %0d, SA %0d, PN %08h, first beat taken at cycle %0d): %0d of %0d bytes differ%s%s%s",
                     stream_name(s), f, f_len(f), f_sa(f), frame_word(f, FR_PN), fr_sof_at[f], rx_bad[s], f_len(f) + 32,
                     pick(rx_bad[s] > 0, ", bytes", ""), spans, pick(also == "", "", {", ", also}));
  endfunction

  task automatic take_beat(input int s, input logic [15:0] data, input bit last, input bit keep);
    int f;
    int size;
    int count;
    logic [7:0] want;
    if (rx_frame[s] < 0) begin
      f = next_output(s);
      if (f < 0) begin
        fail($sformatf("%s: a frame appeared where none was expected", stream_name(s)));
        return;
      end
      if (fr_state[f] < F_SENDING) fail($sformatf("%s: frame %0d appeared before its first beat was taken", stream_name(s), f));
      rx_frame[s] = f;
      rx_pos[s] = 0;
      rx_bad[s] = 0;
      rx_spans[s] = "";
      rx_span_start[s] = -1;
    end
    f = rx_frame[s];
    size = f_len(f) + 32;
    count = keep ? 2 : 1;
    if (s == trace)
      $display("TRACE cycle %0d MAC %s frame %0d byte %0d: %04h last %0d keep %0d, expected %02h%02h", cycle, stream_name(s), f,
               rx_pos[s], data, last, keep, out_byte(f, rx_pos[s]), out_byte(f, rx_pos[s] + 1));
    for (int i = 0; i < count; i++) begin
      want = out_byte(f, rx_pos[s] + i);
      if (rx_pos[s] + i >= size) begin
        fail(frame_report(s, f, $sformatf("no last on byte %0d, more bytes follow", size - 1)));
        return;
      end
      // a frame is received whole before a mismatch is reported, with the spans of bytes that differ
      if ((i == 0 ? data[15:8] : data[7:0]) !== want) begin
        if (rx_bad[s] < 4)
          $display("MISMATCH %s frame %0d byte %0d: expected %02h got %02h", stream_name(s), f, rx_pos[s] + i, want,
                   i == 0 ? data[15:8] : data[7:0]);
        rx_bad[s]++;
        if (rx_span_start[s] < 0) rx_span_start[s] = rx_pos[s] + i;
      end else if (rx_span_start[s] >= 0) begin
        rx_spans[s] = {rx_spans[s], $sformatf(" %0d..%0d", rx_span_start[s], rx_pos[s] + i - 1)};
        rx_span_start[s] = -1;
      end
    end
    if (last && size - rx_pos[s] == 2 && !keep) fail(frame_report(s, f, "keep low on a two-byte last beat"));
    if (rx_pos[s] == 28) begin
      fr_byte28_at[f] = cycle;
      if (f_mac_stall(f)) mac_stall_until[s] = cycle + MAC_STALL;
    end
    if (s == 0) begin
      if (port0_first_ns < 0) port0_first_ns = longint'($realtime);
      port0_last_ns = longint'($realtime);
      port0_bytes = port0_bytes + count;
    end
    rx_pos[s] = rx_pos[s] + count;
    bytes_out = bytes_out + count;
    last_progress_ns = $realtime;
    if (last && rx_pos[s] != size) fail(frame_report(s, f, $sformatf("last on byte %0d", rx_pos[s] - 1)));
    if (last && rx_bad[s] > 0) fail(frame_report(s, f, ""));
    if (last) begin
      fr_state[f] = F_DONE;
      fr_done_at[f] = cycle;
      room_read[s] = room_read[s] + 1 + (size + 3) / 4;
      phase_done[f_phase(f)]++;
      phase_rx[f_phase(f)]++;
      frames_rx++;
      rx_frame[s] = -1;
      rx_ptr[s] = rx_ptr[s] + 1;
    end
  endtask

  // MAC merge sublayer: express first, preemption at the minimum fragment, one beat per line slot
  task automatic merge_ready(input int p, input longint now_ps, output bit ready_e, output bit ready_p);
    int se;
    int sp;
    int left;
    se = 2 * p + 1;
    sp = 2 * p;
    ready_e = 0;
    ready_p = 0;
    if (now_ps < mm_due[p]) return;
    case (mm_state[p])
      MM_EXPRESS: begin
        ready_e = 1;
        if (!mac_valid[se])
          fail($sformatf("%s frame %0d: gap in valid at byte %0d with the MAC pulling at line rate", stream_name(se),
                         rx_frame[se], rx_pos[se]));
      end
      MM_FRAGMENT: begin
        left = f_len(rx_frame[sp]) + 32 - rx_pos[sp];
        if (mac_valid[se] && mm_frag[p] >= 60 && left >= 64) begin
          mm_state[p] = MM_IDLE;
          mm_due[p] = now_ps + 24 * byte_ps(p);
          mm_preempts[p]++;
        end else begin
          ready_p = 1;
          if (!mac_valid[sp])
            fail($sformatf("%s frame %0d: gap in valid at byte %0d with the MAC pulling at line rate", stream_name(sp),
                           rx_frame[sp], rx_pos[sp]));
        end
      end
      default: begin
        if (mac_valid[se]) ready_e = 1;
        else if (mac_valid[sp]) ready_p = 1;
      end
    endcase
  endtask

  function automatic longint byte_ps(input int p);
    return p == 0 ? 64'd8000 : 64'd80000;
  endfunction

  task automatic merge_taken(input int p, input bit express, input bit last, input bit keep, input longint now_ps);
    int count;
    count = keep ? 2 : 1;
    if (mm_state[p] == MM_IDLE) begin
      mm_state[p] = express ? MM_EXPRESS : MM_FRAGMENT;
      mm_due[p] = now_ps;
      mm_frag[p] = 0;
    end
    mm_due[p] = mm_due[p] + count * byte_ps(p);
    if (!express) mm_frag[p] = mm_frag[p] + count;
    if (last) begin
      mm_state[p] = MM_IDLE;
      mm_due[p] = mm_due[p] + 24 * byte_ps(p);
    end
  endtask

  // A preemptable frame is not started while an express frame of its port is active. An express frame
  // whose first beat is offered is active at least until its last beat has moved from the queue manager,
  // so a preemptable frame taken after that offer may not show its first beat before then.
  task automatic check_express_active();
    int e;
    int f;
    for (int p = 0; p < 5; p++) begin
      if (mac_valid[2*p+1] && rx_frame[2*p+1] < 0) begin
        e = next_output(2 * p + 1);
        if (e >= 0 && e != express_shown[p]) begin
          express_shown[p] = e;
          express_shown_at[p] = cycle;
        end
      end
      e = express_shown[p];
      if (mac_valid[2*p] && rx_frame[2*p] < 0 && e >= 0 && fr_state[e] < F_IN) begin
        f = next_output(2 * p);
        if (f >= 0 && fr_sof_at[f] > express_shown_at[p])
          fail($sformatf("%s frame %0d shows its first beat while express frame %0d of its port is active (offered at cycle %0d, %0d of %0d beats taken)",
                         stream_name(2 * p), f, e, express_shown_at[p], fr_beats[e], (f_len(e) + 7) / 8));
      end
    end
  endtask

  // FRAGMENT REGISTERS
  task automatic fragment_clear(input int p);
    frag_lane[p] = -1;
    frag_before[p] = -1;
    frag_mac[p] = -1;
    frag_taken[p] = 0;
    frag_resumed[p] = 0;
    frag_due[p] = 0;
  endtask

  task automatic fragment_value(input int p, input int f, output int taken, output int left);
    taken = 0;
    left = 0;
    if (f < 0) return;
    left = f_len(f) + 32;
    if (f != frag_mac[p]) return;
    taken = frag_taken[p];
    left = rx_frame[2 * p] == f ? left - rx_pos[2 * p] : 0;
  endtask

  function automatic int fragment_state(input int p);
    int f;
    f = frag_lane[p];
    if (f < 0) return FS_IDLE;
    if (f != frag_mac[p]) return rx_frame[2 * p] >= 0 ? FS_AHEAD : FS_BEFORE;
    if (rx_frame[2 * p] < 0) return FS_AFTER;
    if (f_len(f) + 32 - rx_pos[2 * p] < 64) return FS_END;
    if (!frag_resumed[p]) return FS_FIRST;
    return frag_taken[p] == 0 ? FS_SUSPENDED : FS_RESUMED;
  endfunction

  function automatic string state_name(input int state);
    case (state)
      FS_IDLE:      return "idle";
      FS_BEFORE:    return "before the first beat";
      FS_AHEAD:     return "lane ahead of the MAC";
      FS_FIRST:     return "first fragment";
      FS_SUSPENDED: return "suspended after express";
      FS_RESUMED:   return "resumed fragment";
      FS_END:       return "near the end";
      default:      return "after the frame";
    endcase
  endfunction

  task automatic fragment_lane(input int p, input int f);
    frag_before[p] = frag_lane[p];
    frag_lane[p] = f;
    frag_due[p] = 1;
  endtask

  // bytes taken by a MAC channel; a read is due after an express frame that split a preemptable frame,
  // a few bytes into a resumed fragment, 40 bytes into any fragment and 48 bytes before the end
  task automatic fragment_beat(input int s, input int f, input int count, input bit last);
    int p;
    int left;
    p = s / 2;
    if (s % 2) begin
      frag_taken[p] = 0;
      if (rx_frame[s - 1] >= 0) begin
        frag_resumed[p] = 1;
        if (last) frag_due[p] = 1;
      end
      return;
    end
    if (f != frag_mac[p]) begin
      frag_mac[p] = f;
      frag_taken[p] = 0;
      frag_resumed[p] = 0;
    end
    left = f_len(f) + 32 - rx_pos[s];
    if (frag_resumed[p] && frag_taken[p] < 6 && frag_taken[p] + count >= 6) frag_due[p] = 1;
    if (frag_taken[p] < 40 && frag_taken[p] + count >= 40) frag_due[p] = 1;
    if (left < 48 && left + count >= 48) frag_due[p] = 1;
    frag_taken[p] = frag_taken[p] + count;
  endtask

  task automatic seen_add(input int taken, input int left);
    bit found;
    found = 0;
    for (int i = 0; i < frag_taken_n; i++) if (frag_taken_seen[i] == taken) found = 1;
    if (!found && frag_taken_n < FRAG_VALUES) begin
      frag_taken_seen[frag_taken_n] = taken;
      frag_taken_n++;
    end
    found = 0;
    for (int i = 0; i < frag_left_n; i++) if (frag_left_seen[i] == left) found = 1;
    if (!found && frag_left_n < FRAG_VALUES) begin
      frag_left_seen[frag_left_n] = left;
      frag_left_n++;
    end
  endtask

  // The lane's current frame is the last one whose first beat moved once the lane has started it, and the
  // frame ahead of it until then. Both are accepted until the MAC channel reaches the newer one.
  task automatic fragment_window();
    int taken;
    int left;
    int p;
    if (!frag_open) return;
    p = frag_port;
    fragment_value(p, frag_lane[p], taken, left);
    seen_add(taken, left);
    if (frag_lane[p] != frag_mac[p]) begin
      fragment_value(p, frag_before[p], taken, left);
      seen_add(taken, left);
    end
  endtask

  function automatic string value_list(input int values [0:FRAG_VALUES-1], input int n);
    int sorted [0:FRAG_VALUES-1];
    int swap;
    int start;
    string text;
    for (int i = 0; i < n; i++) sorted[i] = values[i];
    for (int i = 1; i < n; i++)
      for (int j = i; j > 0 && sorted[j - 1] > sorted[j]; j--) begin
        swap = sorted[j];
        sorted[j] = sorted[j - 1];
        sorted[j - 1] = swap;
      end
    text = "";
    start = 0;
    for (int i = 0; i < n; i++) begin
      if (i + 1 < n && sorted[i + 1] == sorted[i] + 1) continue;
      text = {text, pick(text == "", "", ", "), sorted[start] == sorted[i] ? $sformatf("%0d", sorted[i])
                                                                         : $sformatf("%0d..%0d", sorted[start], sorted[i])};
      start = i + 1;
    end
    return n == 1 ? text : {"one of ", text};
  endfunction

  // The core domain samples the register at a time the interface leaves open, so a read may return any
  // value each field had from the read's address phase to its response.
  task automatic fragment_read(input int p);
    logic [31:0] value;
    bit aborted;
    int state;
    int taken;
    int left;
    bit hit_taken;
    bit hit_left;
    string why;
    bus_take();
    frag_port = p;
    frag_open = 0;
    frag_taken_n = 0;
    frag_left_n = 0;
    state = fragment_state(p);
    script_clear();
    script_read(R_FRAGMENT + 4 * p);
    script_run(aborted);
    frag_port = -1;
    frag_open = 0;
    bus_give();
    value = sc_rdata[0];
    if (aborted || sc_resp[0]) begin
      fail($sformatf("read of FRAGMENT%0d ended with %s", p, pick(aborted, "a fabric reset", "ERROR")));
      return;
    end
    if (frag_taken_n == 0) begin
      fail($sformatf("read of FRAGMENT%0d not seen by the bus monitor", p));
      return;
    end
    frag_reads[state][p]++;
    taken = int'(value[10:0]);
    left = int'(value[26:16]);
    hit_taken = 0;
    hit_left = 0;
    for (int i = 0; i < frag_taken_n; i++) if (frag_taken_seen[i] == taken) hit_taken = 1;
    for (int i = 0; i < frag_left_n; i++) if (frag_left_seen[i] == left) hit_left = 1;
    if (hit_taken && hit_left && value[15:11] == 0 && value[31:27] == 0) return;
    why = $sformatf("port %0d FRAGMENT%0d reads %08h (%s): bytes taken %0d, expected %s; bytes left %0d, expected %s%s", p, p,
                    value, state_name(state), taken, value_list(frag_taken_seen, frag_taken_n), left,
                    value_list(frag_left_seen, frag_left_n), pick(value[15:11] != 0 || value[31:27] != 0, "; unused bits set", ""));
    if (frag_misses < 25) $display("FRAGMENT MISMATCH %s, core cycle %0d", why, cycle);
    if (frag_misses == 0) frag_first_miss = $sformatf("%s, core cycle %0d", why, cycle);
    frag_misses++;
  endtask

  // express frame at most 400 ns from its end with a preemptable frame of its port suspended behind it
  function automatic bit fragment_hold();
    int e;
    for (int p = 0; p < 5; p++) begin
      e = rx_frame[2 * p + 1];
      if (e >= 0 && rx_frame[2 * p] >= 0 && longint'(f_len(e) + 32 - rx_pos[2 * p + 1]) * byte_ps(p) < 64'd400000) return 1;
    end
    return 0;
  endfunction

  // A port with a read due is read at once, the others in turn. Reads in turn pause near the end of an
  // express frame that split a preemptable frame, so that the read after its last beat starts at once.
  task automatic fragment_reader();
    int p;
    int next;
    next = 0;
    forever begin
      repeat (2) @(negedge fab_clk);
      if (!frag_watch) continue;
      p = -1;
      for (int i = 0; i < 5; i++) if (p < 0 && frag_due[i]) p = i;
      if (p < 0 && !fragment_hold()) begin
        p = next;
        next = (next + 1) % 5;
      end
      if (p < 0) continue;
      frag_due[p] = 0;
      fragment_read(p);
    end
  endtask

  // A header is released when the lane takes its frame's first DATA operation (express) or completes it
  // (preemptable). That operation's block needs the frame's fourth beat, and a preemptable one completes
  // RELEASE_CYCLES after the move of that beat at the earliest.
  task automatic check_release(input int s, input int f);
    longint after;
    fr_shown_at[f] = cycle;
    if (fr_beats[f] <= BLOCK0_BEAT) begin
      fail($sformatf("%s frame %0d shows its first beat with %0d of its beats taken, before its header can be released",
                     stream_name(s), f, fr_beats[f]));
      return;
    end
    after = cycle - fr_block0_at[f];
    if (release_first[s % 2] < 0 || after < release_first[s % 2]) begin
      release_first[s % 2] = after;
      release_frame[s % 2] = f;
    end
    if (s % 2 == 0 && after < RELEASE_CYCLES)
      fail($sformatf("%s frame %0d shows its first beat %0d cycles after its fourth beat moved, before its first block can be encrypted",
                     stream_name(s), f, after));
  endtask

  task automatic mac_step(input longint now_ps);
    bit ready_e;
    bit ready_p;
    int f;
    for (int s = 0; s < 10; s++) begin
      if (prev_live && prev_valid[s] && !prev_ready[s]) begin
        if (!mac_valid[s] || mac_data[16*s +: 16] != prev_data[16*s +: 16] || mac_last[s] != prev_last[s]
            || mac_keep[s] != prev_keep[s])
          fail($sformatf("%s: valid, data, last or keep changed while ready was low", stream_name(s)));
      end
      if (mac_valid[s] && !mac_keep[s] && !mac_last[s])
        fail($sformatf("%s: keep low on a beat without last", stream_name(s)));

      // a first beat whether or not the MAC takes it, so that a stale word behind a low ready is seen too
      if (mac_valid[s] && rx_frame[s] < 0) begin
        f = next_output(s);
        if (f < 0) fail($sformatf("%s: valid with no frame to send", stream_name(s)));
        else if (fr_state[f] < F_SENDING) fail($sformatf("%s: valid before the first beat of frame %0d was taken", stream_name(s), f));
        else if (fr_shown_at[f] < 0) check_release(s, f);
      end
    end
    case (mac_mode)
      MAC_ALWAYS: begin
        // express first: the preemptable channel is pulled only while its port has no express beat to send,
        // or while its express channel is held
        for (int p = 0; p < 5; p++) begin
          mac_ready[2*p+1] = 1'b1;
          mac_ready[2*p] = (holding && held_channels[2*p+1]) || (!mac_valid[2*p+1] && rx_frame[2*p+1] < 0);
        end
      end
      MAC_RANDOM: for (int s = 0; s < 10; s++) mac_ready[s] = random_below(100) < 55;
      default: begin
        for (int p = 0; p < 5; p++) begin
          merge_ready(p, now_ps, ready_e, ready_p);
          mac_ready[2*p+1] = ready_e;
          mac_ready[2*p] = ready_p;
        end
      end
    endcase
    if (hold_mid_frame)
      for (int s = 0; s < 10; s++) if (mac_valid[s] && rx_frame[s] >= 0) mac_hold[s] = 1'b1;
    mac_ready = mac_ready & ~mac_hold;
    for (int s = 0; s < 10; s++) if (cycle < mac_stall_until[s]) mac_ready[s] = 1'b0;
    for (int s = 0; s < 10; s++) if (paced_channels[s] && now_ps < paced_due[s]) mac_ready[s] = 1'b0;
    if (holding) mac_ready = mac_ready & ~held_channels;
    check_express_active();
    for (int s = 0; s < 10; s++) begin
      if (rx_frame[s] >= 0 && mac_ready[s] && !mac_valid[s]) begin
        if (idle_since[s] < 0) idle_since[s] = cycle;
      end else begin
        if (rx_frame[s] >= 0 && mac_valid[s] && idle_since[s] >= 0 && cycle - idle_since[s] >= LONG_WAIT)
          fr_waits[rx_frame[s]]++;
        idle_since[s] = -1;
      end
    end
    for (int s = 0; s < 10; s++) begin
      if (mac_valid[s] && mac_ready[s]) begin
        f = rx_frame[s] >= 0 ? rx_frame[s] : next_output(s);
        take_beat(s, mac_data[16*s +: 16], mac_last[s], mac_keep[s]);
        if (mac_mode == MAC_LINE) merge_taken(s / 2, s % 2, mac_last[s], mac_keep[s], now_ps);
        if (paced_channels[s]) paced_due[s] = now_ps + ((mac_keep[s] ? 2 : 1) + (mac_last[s] ? 24 : 0)) * byte_ps(s / 2);
        if (f >= 0) fragment_beat(s, f, mac_keep[s] ? 2 : 1, mac_last[s]);
      end
    end
    prev_valid = mac_valid;
    prev_ready = mac_ready;
    prev_last = mac_last;
    prev_keep = mac_keep;
    prev_data = mac_data;
    prev_live = 1;
  endtask

  // QUEUE MANAGER
  function automatic bit received_ahead(input int f);
    while (received_below < frame_count && (fr_state[received_below] == F_DONE || fr_state[received_below] == F_LOST))
      received_below++;
    return received_below >= f;
  endfunction

  task automatic release_triggers();
    int f;
    int kind;
    int other;
    bit hit;
    for (int s = 0; s < 10; s++) begin
      f = head_frame(s);
      if (f >= 0 && fr_state[f] == F_WAIT) begin
        kind = int'(frame_word(f, FR_TRIGGER));
        other = int'(frame_word(f, FR_TRIGGER_FRAME));
        case (kind)
          TRIGGER_BEAT: hit = fr_beats[other] > int'(frame_word(f, FR_TRIGGER_BEAT));
          TRIGGER_DONE: hit = fr_state[other] == F_DONE;
          TRIGGER_QUIET: hit = received_ahead(other);
          default:      hit = 1;
        endcase
        if (hit) begin
          fr_state[f] = F_READY;
          fr_ready_at[f] = cycle + longint'(frame_word(f, FR_DELAY));
        end
      end
    end
  endtask

  function automatic bit offerable(input int s);
    int f;
    f = head_frame(s);
    if (f < 0) return 0;
    return (fr_state[f] == F_READY || fr_state[f] == F_SENDING) && cycle >= fr_ready_at[f];
  endfunction

  function automatic bit held(input int s);
    int f;
    f = head_frame(s);
    return f >= 0 && fr_beats[f] == f_hold_beats(f) && cycle < fr_moved_at[f] + longint'(f_pause(f));
  endfunction

  function automatic int pick_frame_policy(input bit [9:0] have);
    int s;
    if (qm_current >= 0 && have[qm_current] && qm_ready[qm_current]) return qm_current;
    for (int i = 1; i <= 10; i++) begin
      s = (qm_current + i + 10) % 10;
      if (have[s] && qm_ready[s]) return s;
    end
    if (qm_current >= 0 && have[qm_current]) return qm_current;
    for (int i = 0; i < 10; i++) if (have[i]) return i;
    return -1;
  endfunction

  // express streams first (port 0 ahead), then the preemptable stream in transfer, then round-robin;
  // with qm_rotate the preemptable streams take turns at every beat
  function automatic int pick_priority_policy(input bit [9:0] have);
    int s;
    for (int i = 0; i < 5; i++) if (have[2*i+1] && qm_ready[2*i+1]) return 2 * i + 1;
    if (!qm_rotate && qm_current_p >= 0 && have[qm_current_p] && qm_ready[qm_current_p]) return qm_current_p;
    for (int i = 1; i <= 5; i++) begin
      s = 2 * ((qm_current_p / 2 + i) % 5);
      if (have[s] && qm_ready[s]) return s;
    end
    for (int i = 0; i < 5; i++) if (have[2*i+1]) return 2 * i + 1;
    if (qm_current_p >= 0 && have[qm_current_p]) return qm_current_p;
    for (int i = 0; i < 5; i++) if (have[2*i]) return 2 * i;
    return -1;
  endfunction

  function automatic int pick_beat_policy(input bit [9:0] have);
    int count;
    int choice;
    count = 0;
    for (int s = 0; s < 10; s++) if (have[s] && qm_ready[s]) count++;
    if (count == 0) begin
      if (have == 0 || random_below(2) == 0) return -1;
      for (int s = 0; s < 10; s++) if (have[s]) count++;
      choice = random_below(count);
      for (int s = 0; s < 10; s++) if (have[s]) begin
        if (choice == 0) return s;
        choice--;
      end
    end
    choice = random_below(count);
    for (int s = 0; s < 10; s++) if (have[s] && qm_ready[s]) begin
      if (choice == 0) return s;
      choice--;
    end
    return -1;
  endfunction

  task automatic qm_idle();
    qm_valid = 1'b0;
    qm_data = {random_word(), random_word()};
    qm_sof = random_word() % 2;
    qm_eof = random_word() % 2;
    qm_bytes = random_word() % 8;
    qm_port = random_word() % 5;
    qm_express = random_word() % 2;
    qm_sa = random_word() % 16;
    qm_len = random_word() % 2048;
  endtask

  // The engine reserves FIFO room for what it accepted (9 words a frame and 2 a beat, down to the frame's
  // size at its end) and frees a word at each read. Reads are bounded by what the MAC took, the
  // descriptor word and ROOM_READ_AHEAD words in the read path, so the room still reserved is at least
  // the difference, and on ports 1 to 4 it may not pass 44 words.
  task automatic check_room(input int s);
    int held;
    held = room_charged[s] - room_read[s] - (rx_frame[s] >= 0 ? 1 + (rx_pos[s] + 3) / 4 : 0);
    if (held > room_worst[s]) room_worst[s] = held;
    if (s >= 2 && held > 44 + ROOM_READ_AHEAD)
      fail($sformatf("%s: %0d words accepted beyond what its MAC channel took, more than the 44 reserved words allow",
                     stream_name(s), held));
  endtask

  task automatic beat_moved(input int s, input int f, input int beat, input bit eof);
    int sa;
    int size;
    sa = f_sa(f);
    size = eof ? f_len(f) - 8 * beat : 8;
    fr_moved_at[f] = cycle;
    if (beat == BLOCK0_BEAT) fr_block0_at[f] = cycle;
    if (beat == 0) begin
      fr_sof_at[f] = cycle;
      if (s % 2 == 0 && !f_discard(f)) fragment_lane(s / 2, f);
      if (!f_discard(f)) begin
        if (sa_open[sa] == 0) sa_busy_from[sa] = cycle + 8;
        sa_open[sa]++;
      end
      if (test == "workload" && f >= param(1)) begin
        group_sofs++;
        if (group_sofs == param(2)) begin
          window_cycle[0] = cycle;
          window_bytes[0] = bytes_in;
          window_ns[0] = $realtime;
        end
        if (group_sofs == param(3)) begin
          window_cycle[1] = cycle;
          window_bytes[1] = bytes_in;
          window_ns[1] = $realtime;
        end
      end
    end
    if (test == "workload" && f == param(0)) begin
      if (beat == 24) fr_beat_at[f][0] = cycle;
      if (beat == 184) fr_beat_at[f][1] = cycle;
    end
    if (!f_discard(f)) begin
      room_charged[s] = room_charged[s] + (beat == 0 ? 11 : 2);
      if (eof) room_charged[s] = room_charged[s] - (9 + 2 * (beat + 1)) + 1 + (f_len(f) + 35) / 4;
      check_room(s);
    end
    bytes_in = bytes_in + size;
    fr_beats[f] = beat + 1;
    fr_state[f] = F_SENDING;
    last_progress_ns = $realtime;
    if (eof) begin
      fr_state[f] = F_IN;
      if (f_discard(f)) begin
        fr_state[f] = F_DONE;
        frames_discarded++;
        phase_done[f_phase(f)]++;
      end else begin
        sa_open[sa]--;
        if (sa_busy_until[sa] < cycle + 15) sa_busy_until[sa] = cycle + 15;
      end
    end
  endtask

  task automatic qm_step();
    bit [9:0] have;
    bit [9:0] hold;
    int s;
    int f;
    int beat;
    int beats;
    int len;
    logic [63:0] data;
    release_triggers();
    have = 0;
    for (int i = 0; i < 10; i++) have[i] = offerable(i);

    // A frame held after its first beat gives way only to streams that are ready, so that the queue
    // manager still keeps the progress rule.
    hold = 0;
    for (int i = 0; i < 10; i++) hold[i] = have[i] && held(i);
    if ((have & ~hold & qm_ready) != 0) have = have & ~hold;
    s = -1;
    if (!(qm_gap_pct > 0 && random_below(100) < qm_gap_pct)) begin
      case (qm_policy)
        QM_PRIORITY: s = pick_priority_policy(have);
        QM_BEAT:     s = pick_beat_policy(have);
        default:     s = pick_frame_policy(have);
      endcase
    end
    if (trace >= 0 && have[trace] && s != trace)
      $display("TRACE cycle %0d QM %s has data, not offered: qm_ready %b, offered stream %0d", cycle, stream_name(trace), qm_ready, s);
    if (s < 0) begin
      qm_idle();
      return;
    end
    if (qm_policy == QM_FRAME && qm_ready[s]) qm_current = s;
    if (qm_policy == QM_PRIORITY && s % 2 == 0 && qm_ready[s]) qm_current_p = s;
    f = head_frame(s);
    len = f_len(f);
    beat = fr_beats[f];
    beats = (len + 7) / 8;
    for (int i = 0; i < 8; i++) data[63 - 8*i -: 8] = (8 * beat + i < len) ? in_byte(f, 8 * beat + i) : 8'(random_word());
    qm_valid = 1'b1;
    qm_data = data;
    qm_sof = beat == 0;
    qm_eof = beat == beats - 1;
    qm_bytes = (beat == beats - 1) ? 3'(len % 8) : 3'(random_word());
    qm_port = 3'(s / 2);
    qm_express = s % 2;
    qm_sa = (beat == 0) ? 4'(f_sa(f)) : 4'(random_word());
    qm_len = (beat == 0) ? 11'(len) : 11'(random_word());
    if (beat == 0 && fr_first_offer[f] < 0) fr_first_offer[f] = cycle;
    if (s == trace)
      $display("TRACE cycle %0d QM %s frame %0d beat %0d of %0d: %016h ready %0d", cycle, stream_name(s), f, beat, beats, data,
               qm_ready[s]);
    if (qm_ready[s]) beat_moved(s, f, beat, beat == beats - 1);
  endtask

  // KEY STORE
  task automatic key_step();
    int k;
    int words;
    int flags;
    for (int i = 0; i < key_count; i++) begin
      if (key_state[i] == 0 && int'(key_word_at(i, KY_PHASE)) == released_phase) begin
        flags = int'(key_word_at(i, KY_FLAGS));
        if (key_due[i] < 0) begin
          if ((flags & KEY_BACKGROUND) != 0) key_due[i] = release_cycle + longint'(key_word_at(i, KY_ARG));
          if ((flags & KEY_TRIGGERED) != 0 && fr_beats[int'(key_word_at(i, KY_TRIGGER_FRAME))] > int'(key_word_at(i, KY_TRIGGER_BEAT)))
            key_due[i] = cycle + longint'(key_word_at(i, KY_ARG));
        end
        if (key_due[i] >= 0 && cycle >= key_due[i]) begin
          key_state[i] = 1;
          key_queue[key_tail] = i;
          key_tail++;
        end
      end
    end
    if (key_current < 0 && !key_hold && key_head < key_tail) begin
      key_current = key_queue[key_head];
      key_head++;
      key_state[key_current] = 2;
      key_offered[key_current] = cycle;
      key_word = 0;
    end
    if (key_current >= 0 && !key_hold) begin
      k = key_current;
      words = (int'(key_word_at(k, KY_FLAGS)) & KEY_BAD) != 0 ? int'(key_word_at(k, KY_ARG)) : 4;
      if (key_gap_pct > 0 && random_below(100) < key_gap_pct) begin
        key_valid = 1'b0;
      end else begin
        if (key_sa != 4'(key_word_at(k, KY_SA))) key_sa_since = cycle;
        key_valid = 1'b1;
        key_sa = 4'(key_word_at(k, KY_SA));
        key_data = key_word_at(k, KY_KEY + key_word % 4);
        key_last = key_word == words - 1;
        key_hold = 1;
      end
    end else if (key_current < 0) begin
      key_valid = 1'b0;
      key_data = random_word();
      key_last = random_word() % 2;
    end
    if (key_valid && key_ready) begin
      if (key_current < 0) fail("key word taken with no key offered");
      k = key_current;
      words = (int'(key_word_at(k, KY_FLAGS)) & KEY_BAD) != 0 ? int'(key_word_at(k, KY_ARG)) : 4;
      key_hold = 0;
      key_word++;
      last_progress_ns = $realtime;
      if (key_word == words) begin
        key_state[k] = 3;
        keys_sent++;
        if ((int'(key_word_at(k, KY_FLAGS)) & (KEY_BACKGROUND | KEY_TRIGGERED)) != 0) phase_sent[int'(key_word_at(k, KY_PHASE))]++;
        if ((int'(key_word_at(k, KY_FLAGS)) & KEY_TRIGGERED) != 0)
          $display("KEY for SA %0d offered at cycle %0d during traffic of that SA, its last word taken at cycle %0d",
                   key_word_at(k, KY_SA), key_offered[k], cycle);
        key_current = -1;
      end
    end
  endtask

  // CORE CLOCK STEP
  task automatic core_step();
    longint now_ps;
    cycle++;
    if (!reset_seen) begin
      reset_seen = !core_rst_n;
      return;
    end
    now_ps = longint'($realtime * 1000.0);
    if ($realtime - last_progress_ns > WATCHDOG_NS) fail("watchdog: no transfer on any interface");
    if ($realtime > LIMIT_NS) fail("watchdog: the run is too long");
    if (!core_rst_n) begin
      if ($realtime - core_reset_at > 0.5) begin
        if (qm_ready != 0) fail($sformatf("qm_ready %b while core_rst_n is low%s", qm_ready, pick(test_mode, " in test mode", "")));
        if (key_ready) fail($sformatf("key_ready high while core_rst_n is low%s", pick(test_mode, " in test mode", "")));
        if (mac_valid != 0) fail($sformatf("MAC valid %b while core_rst_n is low%s", mac_valid, pick(test_mode, " in test mode", "")));
      end
      if (!core_flushed) flush_core();
      qm_idle();
      key_valid = 1'b0;
      mac_ready = 10'(random_word());
      return;
    end
    core_flushed = 0;
    mac_step(now_ps);
    qm_step();
    key_step();
    fragment_window();
    if (key_ready && cycle - key_sa_since >= 4 && sa_busy(key_sa))
      fail($sformatf("key_ready high for SA %0d while a frame of that SA is in the engine", key_sa));
  endtask

  always @(negedge core_clk) if (started && !finished) core_step();

  // AHB-LITE MONITOR
  task automatic ahb_monitor();
    if (!fab_rst_n) begin
      if ($realtime - fab_reset_at > 0.5 && !ahb_hreadyout) fail("ahb_hreadyout low while fab_rst_n is low");
      mon_data_phase = 0;
      mon_error_first = 0;
      mon_live = 1;
      return;
    end
    if (!mon_live) return;
    if (!mon_data_phase) begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("hreadyout %0d hresp %0d where an IDLE, BUSY or unselected transfer needs a zero-wait OKAY",
                       ahb_hreadyout, ahb_hresp));
    end else begin
      mon_cycles++;
      if (mon_error_first) begin
        if (!ahb_hresp || !ahb_hreadyout) fail($sformatf("%s: ERROR response not in two cycles", reg_name(mon_addr)));
        mon_error_first = 0;
      end else if (ahb_hresp) begin
        if (ahb_hreadyout) fail($sformatf("%s: one-cycle ERROR response", reg_name(mon_addr)));
        mon_error_first = 1;
      end else if (ahb_hreadyout) begin
        if (mon_bad) fail($sformatf("%s: OKAY for an access that needs ERROR", reg_name(mon_addr)));
      end
      if (ahb_hreadyout && frag_open && mon_addr == R_FRAGMENT + 4 * frag_port) frag_open = 0;
      if (mon_fabric && mon_cycles > 8 && !ahb_hreadyout)
        fail($sformatf("%s: fabric register not answered in 8 cycles", reg_name(mon_addr)));
      if (mon_cycles > 200) fail($sformatf("%s: transfer not answered in 200 cycles", reg_name(mon_addr)));
    end
    if (ahb_hready) begin
      mon_data_phase = ahb_hsel && ahb_htrans[1];
      mon_addr = ahb_haddr;
      mon_bad = ahb_hsize != 3'd2 || !reg_mapped(ahb_haddr);
      mon_fabric = !mon_bad && ahb_haddr < R_SA_VALID;
      mon_cycles = 0;
      mon_error_first = 0;
      if (frag_port >= 0 && mon_data_phase && !ahb_hwrite && ahb_haddr == R_FRAGMENT + 4 * frag_port) begin
        frag_open = 1;
        fragment_window();
      end
    end
  endtask

  always @(posedge fab_clk) if (started && !finished) ahb_monitor();

  // AHB-LITE MASTER
  task automatic ahb_address_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_haddr = 12'(random_word());
    ahb_hwrite = random_word() % 2;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic script_clear();
    sc_n = 0;
  endtask

  task automatic script_add(input bit sel, input bit [1:0] trans, input bit write, input bit [11:0] addr,
                            input bit [2:0] size, input bit [31:0] wdata, input int other_wait);
    sc_sel[sc_n] = sel;
    sc_trans[sc_n] = trans;
    sc_write[sc_n] = write;
    sc_addr[sc_n] = addr;
    sc_size[sc_n] = size;
    sc_wdata[sc_n] = wdata;
    sc_wait[sc_n] = other_wait;
    sc_n++;
  endtask

  task automatic script_read(input bit [11:0] addr);
    script_add(1, T_NONSEQ, 0, addr, 3'd2, 0, 0);
  endtask

  task automatic script_write(input bit [11:0] addr, input bit [31:0] data);
    script_add(1, T_NONSEQ, 1, addr, 3'd2, data, 0);
  endtask

  // Runs the script with pipelined address and data phases; a fabric reset abandons it.
  task automatic script_run(output bit aborted);
    int address;
    int data;
    int other_left;
    bit ready_before;
    bit ready_now;
    address = -1;
    data = -1;
    other_left = 0;
    ready_before = 1;
    aborted = 0;
    for (int i = 0; i < sc_n; i++) begin
      sc_resp[i] = 0;
      sc_rdata[i] = 0;
    end
    forever begin
      @(negedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1;
        bus_other = 0;
        ahb_address_idle();
        return;
      end
      if (ready_before) begin
        if (address >= 0 && address < sc_n) begin
          if (sc_trans[address][1]) begin
            data = address;
            other_left = sc_wait[address];
          end
        end
        address++;
      end
      ahb_hwdata = (data >= 0 && sc_write[data]) ? sc_wdata[data] : random_word();
      if (data >= 0 && !sc_sel[data]) begin
        bus_other = 1;
        other_ready = other_left == 0;
        ready_now = other_left == 0;
        if (other_left > 0) other_left--;
      end else begin
        bus_other = 0;
        ready_now = ahb_hreadyout;
      end
      if (data >= 0 && ready_now) begin
        if (sc_sel[data]) begin
          sc_rdata[data] = ahb_hrdata;
          sc_resp[data] = ahb_hresp;
          ahb_transfers++;
        end
        data = -1;
        last_progress_ns = $realtime;
      end
      if (address < sc_n) begin
        ahb_hsel = sc_sel[address];
        ahb_htrans = sc_trans[address];
        ahb_haddr = sc_addr[address];
        ahb_hwrite = sc_write[address];
        ahb_hsize = sc_size[address];
        ahb_hburst = sc_trans[address] == T_NONSEQ ? 3'd0 : 3'd1;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_address_idle();
      end
      ready_before = ready_now;
      if (address >= sc_n && data < 0) begin
        @(posedge fab_clk);
        bus_other = 0;
        return;
      end
    end
  endtask

  task automatic bus_take();
    while (ahb_busy) @(negedge fab_clk);
    ahb_busy = 1;
  endtask

  task automatic bus_give();
    ahb_busy = 0;
  endtask

  task automatic ahb_access(input bit write, input [11:0] addr, input [31:0] wdata, input [2:0] size,
                            output [31:0] rdata, output bit resp, output bit aborted);
    bus_take();
    script_clear();
    script_add(1, T_NONSEQ, write, addr, size, wdata, 0);
    script_run(aborted);
    rdata = sc_rdata[0];
    resp = sc_resp[0];
    bus_give();
  endtask

  task automatic reg_read(input [11:0] addr, output [31:0] data);
    bit resp;
    bit aborted;
    ahb_access(0, addr, 0, 3'd2, data, resp, aborted);
    if (aborted || resp) fail($sformatf("read of %s ended with %s", reg_name(addr), pick(aborted, "a fabric reset", "ERROR")));
  endtask

  task automatic reg_write(input [11:0] addr, input [31:0] data);
    bit resp;
    bit aborted;
    logic [31:0] unused;
    ahb_access(1, addr, data, 3'd2, unused, resp, aborted);
    if (aborted || resp) fail($sformatf("write of %s ended with %s", reg_name(addr), pick(aborted, "a fabric reset", "ERROR")));
  endtask

  task automatic reg_expect(input [11:0] addr, input [31:0] mask, input [31:0] want);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", reg_name(addr), got, want, mask));
  endtask

  task automatic reg_expect_error(input bit write, input [11:0] addr, input [2:0] size);
    bit resp;
    bit aborted;
    logic [31:0] unused;
    ahb_access(write, addr, 32'hFFFF_FFFF, size, unused, resp, aborted);
    if (!resp) fail($sformatf("%s of %s with hsize %0d gave OKAY, expected ERROR", pick(write, "write", "read"), reg_name(addr),
                              size));
  endtask

  task automatic reg_poll(input [11:0] addr, input [31:0] mask, input [31:0] want, input int tries);
    logic [31:0] got;
    for (int i = 0; i < tries; i++) begin
      reg_read(addr, got);
      if ((got & mask) == (want & mask)) return;
      repeat (4) @(negedge fab_clk);
    end
    fail($sformatf("%s reads %08h, expected %08h (mask %08h) after %0d reads", reg_name(addr), got, want, mask, tries));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // RESETS
  // fab_rst_n is released just after a fab_clk edge, as the bus's reset is.
  task automatic release_fab_reset();
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b1;
  endtask

  task automatic check_core_in_reset();
    // the fabric side sees the core reset through its synchronizer
    wait_fab(3);
    reg_expect(R_STATUS, 32'h1, 32'h1);
    reg_expect_error(0, R_SA_VALID, 3'd2);
  endtask

  // The first access after a core reset may still find the core domain in reset.
  task automatic first_access_after_core_reset();
    bit resp;
    bit aborted;
    logic [31:0] got;
    bus_take();
    script_clear();
    script_read(R_SA_VALID);
    script_read(R_IRQ_ENABLE);
    script_run(aborted);
    bus_give();
    if (!sc_resp[0] && sc_rdata[0] != 0) fail($sformatf("SA_VALID reads %08h in the first cycle after a core reset", sc_rdata[0]));
    if (sc_resp[1]) fail("IRQ_ENABLE read ended with ERROR after a core reset");
  endtask

  // a write and its read-back in the first cycle after fab_rst_n rises
  task automatic first_access_after_fab_reset(input bit core_too, input [31:0] core_value);
    bit aborted;
    bus_take();
    script_clear();
    script_write(R_IRQ_ENABLE, 32'h3);
    script_read(R_IRQ_ENABLE);
    if (core_too) script_read(R_SA_PN + 4 * 15);
    script_run(aborted);
    bus_give();
    if (aborted || sc_resp[0] || sc_resp[1]) fail("access in the first cycle after fab_rst_n rose ended with ERROR");
    if (sc_rdata[1] != 32'h3) fail($sformatf("IRQ_ENABLE written in the first cycle after fab_rst_n rose reads %08h", sc_rdata[1]));
    if (core_too && (sc_resp[2] || sc_rdata[2] != core_value))
      fail($sformatf("SA_PN15 after a fabric reset: resp %0d data %08h, expected OKAY %08h", sc_resp[2], sc_rdata[2], core_value));
  endtask

  task automatic check_fabric_defaults();
    reg_expect(R_IRQ_STATUS, 32'hFFFF_FFFF, 0);
    reg_expect(R_SCI_HI, 32'hFFFF_FFFF, 0);
    reg_expect(R_SCI_LO, 32'hFFFF_FFFF, 0);
    for (int p = 0; p < 5; p++) reg_expect(R_PORT_ID + 4 * p, 32'hFFFF_FFFF, p + 1);
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    core_resets++;
    check_core_in_reset();
    while ($realtime < core_reset_at + CORE_RESET_NS) @(negedge fab_clk);
    core_rst_n = 1'b1;
    first_access_after_core_reset();
  endtask

  // In test mode the pin clears every unit through the bypass multiplexers with no clock edge, so the
  // outputs are checked from the first falling edge after the pin falls, and the units leave reset at the
  // first rising edge after it rises. Without the release cycle the register block's core-clock half
  // samples its request synchronizers at once, so the pin is held for the full 45 ns that the requests
  // take to fall.
  task automatic test_mode_reset_pulse();
    bit [9:0] shown;
    bit [4:0] busy;
    real low_ns;
    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'b1;
    @(posedge core_clk);
    #0.5;
    shown = mac_valid;
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    core_resets++;
    for (int p = 0; p < 5; p++) busy[p] = shown[2*p] | shown[2*p+1];
    if (busy != 5'h1F) fail($sformatf("test-mode reset with MAC valid %b, not every port in mid-frame", shown));
    check_core_in_reset();
    while ($realtime < core_reset_at + TEST_RESET_NS) @(negedge fab_clk);
    low_ns = $realtime - core_reset_at;
    core_rst_n = 1'b1;
    first_access_after_core_reset();
    $display("TEST MODE core_rst_n low for %0.1f ns after MAC valid %b; every port reset from the pin", low_ns, shown);
  endtask

  task automatic fab_reset_pulse();
    fab_rst_n = 1'b0;
    fab_reset_at = $realtime;
    fab_resets++;
    #(FAB_RESET_NS);
    release_fab_reset();
    first_access_after_fab_reset(0, 0);
    check_fabric_defaults();
  endtask

  task automatic both_reset_pulse();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_at = $realtime;
    fab_reset_at = $realtime;
    core_resets++;
    fab_resets++;
    #(CORE_RESET_NS > FAB_RESET_NS ? CORE_RESET_NS : FAB_RESET_NS);
    release_fab_reset();
    core_rst_n = 1'b1;
    first_access_after_fab_reset(0, 0);
    first_access_after_core_reset();
    check_fabric_defaults();
  endtask

  // The core domain takes traffic again once every ready bit is back.
  task automatic after_reset();
    int tries;
    reg_poll(R_STATUS, 32'h1, 32'h0, 50);
    wait_fab(40);
    tries = 0;
    while (qm_ready != 10'h3FF) begin
      @(negedge core_clk);
      tries++;
      if (tries > 400) fail($sformatf("qm_ready %b, not all streams ready after a reset", qm_ready));
    end
    reg_write(R_IRQ_ENABLE, 32'h3);
    reg_write(R_IRQ_STATUS, 32'h3);
  endtask

  // fabric reset in mid-traffic, in the middle of a core-register read
  task automatic fab_reset_mid_access();
    logic [31:0] data;
    bit resp;
    bit aborted;
    reg_write(R_SA_PN + 4 * 15, 32'h0000_0777);
    @(posedge fab_clk);
    #1;
    fork
      ahb_access(0, R_SA_PN + 4 * 15, 0, 3'd2, data, resp, aborted);
      begin
        #23.0;
        fab_rst_n = 1'b0;
        fab_reset_at = $realtime;
        fab_resets++;
      end
    join
    if (!aborted) fail("core-register read completed although fab_rst_n fell in its data phase");
    while ($realtime < fab_reset_at + FAB_RESET_NS) @(negedge fab_clk);
    release_fab_reset();
    first_access_after_fab_reset(1, 32'h0000_0777);
    check_fabric_defaults();
  endtask

  // Core and fabric resets, each started at every 2.5 ns offset across a core-register read
  task automatic reset_sweeps();
    logic [31:0] data;
    bit resp;
    bit aborted;
    real ended_at;
    int errors;
    errors = 0;
    for (int k = 0; k < param(0); k++) begin
      reg_write(R_SA_PN + 4 * 15, 32'h1000 + k);
      @(posedge fab_clk);
      #1;
      ended_at = 0;
      fork
        begin
          ahb_access(0, R_SA_PN + 4 * 15, 0, 3'd2, data, resp, aborted);
          ended_at = $realtime;
        end
        begin
          #(2.5 * k);
          core_rst_n = 1'b0;
          core_reset_at = $realtime;
          core_resets++;
        end
      join
      if (!resp && data != 32'h1000 + k)
        fail($sformatf("core reset %0.1f ns into a read of SA_PN15: OKAY with %08h, expected %08h", 2.5 * k, data, 32'h1000 + k));
      if (resp && core_reset_at > ended_at)
        fail($sformatf("read of SA_PN15 ended with ERROR before the core reset %0.1f ns after its start", 2.5 * k));
      if (resp) errors++;
      while ($realtime < core_reset_at + CORE_RESET_NS) @(negedge fab_clk);
      core_rst_n = 1'b1;
      first_access_after_core_reset();
      reg_poll(R_STATUS, 32'h1, 32'h0, 50);
      reg_expect(R_SA_PN + 4 * 15, 32'hFFFF_FFFF, 0);
    end
    $display("SWEEP core reset at %0d offsets across a core-register read: %0d ended with ERROR", param(0), errors);
    errors = 0;
    for (int k = 0; k < param(1); k++) begin
      reg_write(R_SA_PN + 4 * 15, 32'h2000 + k);
      if (k % 2 == 1) begin
        // fabric registers away from their reset values, read back first after the reset
        reg_write(R_SCI_HI, 32'h0101_0101 * k);
        reg_write(R_SCI_LO, 32'h0000_0303 * k);
        for (int i = 0; i < 5; i++) reg_write(R_PORT_ID + 4 * i, 32'h0000_0100 * k + i);
        reg_write(R_IRQ_ENABLE, 32'h3);
      end
      @(posedge fab_clk);
      #1;
      fork
        ahb_access(0, R_SA_PN + 4 * 15, 0, 3'd2, data, resp, aborted);
        begin
          #(2.5 * k);
          fab_rst_n = 1'b0;
          fab_reset_at = $realtime;
          fab_resets++;
        end
      join
      if (!aborted && (resp || data != 32'h2000 + k))
        fail($sformatf("fabric reset %0.1f ns after a read of SA_PN15: resp %0d data %08h", 2.5 * k, resp, data));
      if (aborted) errors++;
      while ($realtime < fab_reset_at + FAB_RESET_NS) @(negedge fab_clk);
      release_fab_reset();
      if (k % 2 == 1) begin
        reg_expect(R_IRQ_ENABLE, 32'hFFFF_FFFF, 0);
        check_fabric_defaults();
      end
      first_access_after_fab_reset(1, 32'h2000 + k);
    end
    $display("SWEEP fabric reset at %0d offsets across a core-register read: %0d reads abandoned", param(1), errors);
    check_fabric_defaults();
    core_reset_pulse();
  endtask

  // PHASES
  task automatic write_config(input int p);
    reg_write(R_SCI_HI, phase_word(p, PH_SCI));
    reg_write(R_SCI_LO, phase_word(p, PH_SCI + 1));
    for (int i = 0; i < 5; i++) reg_write(R_PORT_ID + 4 * i, phase_word(p, PH_PORT_ID + i));
    // the copy to the core domain is a handshake of a few cycles
    wait_fab(40);
  endtask

  task automatic end_checks(input int p);
    logic [31:0] irq_want;
    logic [31:0] care;
    wait_core(60);
    reg_poll(R_SA_VALID, 32'hFFFF, phase_word(p, PH_VALID), 200);
    care = phase_word(p, PH_PN_CARE);
    for (int sa = 0; sa < 16; sa++)
      if (care[sa]) reg_expect(R_SA_PN + 4 * sa, 32'hFFFF_FFFF, phase_word(p, PH_NEXT_PN + sa));
    for (int s = 0; s < 10; s++) reg_expect(R_FRAMES + 4 * s, 32'hFFFF_FFFF, phase_word(p, PH_FRAMES + s));
    for (int i = 0; i < 5; i++) reg_expect(R_DISCARDS + 4 * i, 32'hFFFF, phase_word(p, PH_DISCARDS + i));
    preempts_check(p);
    irq_want = phase_word(p, PH_IRQ);
    reg_expect(R_IRQ_STATUS, 32'hFFFF_FFFF, irq_want);
    wait_fab(2);
    if (irq != (irq_want != 0)) fail($sformatf("irq %0d with IRQ_STATUS %08h and IRQ_ENABLE 3", irq, irq_want));
    if (irq_want != 0) begin
      reg_write(R_IRQ_STATUS, irq_want);
      reg_expect(R_IRQ_STATUS, 32'hFFFF_FFFF, 0);
      wait_fab(2);
      if (irq) fail("irq still high after IRQ_STATUS was cleared");
    end
  endtask

  // PREEMPTS counts over a phase
  task automatic preempts_start(input int p);
    logic [31:0] care;
    logic [31:0] value;
    care = phase_word(p, PH_PREEMPTS_CARE);
    for (int i = 0; i < 5; i++) begin
      if (!care[i]) continue;
      reg_read(R_PREEMPTS + 4 * i, value);
      preempts_before[i] = int'(value[15:0]);
    end
  endtask

  task automatic preempts_check(input int p);
    logic [31:0] care;
    logic [31:0] value;
    int counted [0:4];
    string why;
    care = phase_word(p, PH_PREEMPTS_CARE);
    if (care == 0) return;
    why = "";
    for (int i = 0; i < 5; i++) begin
      counted[i] = -1;
      if (!care[i]) continue;
      reg_read(R_PREEMPTS + 4 * i, value);
      counted[i] = (int'(value[15:0]) - preempts_before[i]) & 16'hFFFF;
      if (counted[i] != int'(phase_word(p, PH_PREEMPTS + i)))
        why = {why, pick(why == "", "", ", "), $sformatf("PREEMPTS%0d counted %0d, expected %0d", i, counted[i],
                                                          phase_word(p, PH_PREEMPTS + i))};
    end
    $display("PREEMPTS phase %0d, ports 0 to 4: counted %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", p, counted[0], counted[1],
             counted[2], counted[3], counted[4], phase_word(p, PH_PREEMPTS), phase_word(p, PH_PREEMPTS + 1),
             phase_word(p, PH_PREEMPTS + 2), phase_word(p, PH_PREEMPTS + 3), phase_word(p, PH_PREEMPTS + 4));
    if (why == "") return;
    preempt_misses_seen = {preempt_misses_seen, pick(preempt_misses == 0, "", "; "), $sformatf("phase %0d: %s", p, why)};
    preempt_misses++;
  endtask

  // A held channel is released once every frame of the phase on the other channels is out, or after the
  // phase's hold limit, with the frames still missing reported.
  task automatic held_step(input int p);
    int missing;
    string which;
    string stuck;
    missing = 0;
    which = "";
    stuck = "";
    for (int f = phase_first[p]; f < phase_first[p] + phase_frames[p]; f++) begin
      if (held_channels[f_stream(f)]) begin
        stuck = {stuck, $sformatf(" %0d (%0d of %0d beats)", f, fr_beats[f], (f_len(f) + 7) / 8)};
        continue;
      end
      if (fr_state[f] == F_DONE || f_discard(f)) continue;
      missing++;
      if (missing <= 3)
        which = {which, $sformatf("; frame %0d on %s, %0d of %0d beats taken, %s", f, stream_name(f_stream(f)), fr_beats[f],
                                  (f_len(f) + 7) / 8, pick(fr_first_offer[f] < 0, "not offered yet",
                                                           $sformatf("first offered at cycle %0d", fr_first_offer[f])))};
    end
    if (missing > 0 && cycle < held_until) return;
    holding = 0;
    $display("HELD phase %0d: channels %b released after %0d cycles with %0d frames of other channels not out%s; frames on the held channels:%s",
             p, held_channels, cycle - release_cycle, missing, which, stuck);
    if (missing == 0) return;
    if (held_misses == 0)
      held_first_miss = $sformatf("phase %0d, channels %b held %0d cycles, %0d frames not out%s", p, held_channels,
                                  cycle - release_cycle, missing, which);
    held_misses++;
  endtask

  // MAC ready is held low on each channel found in mid-frame until every port has one
  task automatic hold_every_port();
    int waited;
    bit [4:0] busy;
    hold_mid_frame = 1;
    waited = 0;
    forever begin
      @(negedge core_clk);
      for (int p = 0; p < 5; p++) busy[p] = mac_hold[2*p] | mac_hold[2*p+1];
      if (busy == 5'h1F) break;
      waited++;
      if (waited > 20000) begin
        fail($sformatf("ports %b never held in mid-frame at a MAC channel", ~busy));
        return;
      end
    end
  endtask

  task automatic run_phase(input int p);
    int flags;
    int interrupted;
    bit foreground;
    bit fab_done;
    int cut_after;
    flags = int'(phase_word(p, PH_FLAGS));
    qm_rotate = (flags & PHASE_BEAT_ROUND) != 0;
    if ((flags & PHASE_CORE_RESET) != 0 && (flags & PHASE_FAB_RESET) != 0) both_reset_pulse();
    else if ((flags & PHASE_TEST_MODE) != 0) test_mode_reset_pulse();
    else if ((flags & PHASE_CORE_RESET) != 0) core_reset_pulse();
    else if ((flags & PHASE_FAB_RESET) != 0) fab_reset_pulse();
    if ((flags & PHASE_SWEEP) != 0) reset_sweeps();
    if ((flags & (PHASE_CORE_RESET | PHASE_FAB_RESET)) != 0) after_reset();
    if ((flags & PHASE_CONFIG) != 0) write_config(p);

    // keys before frames
    released_phase = -1;
    interrupted = -1;
    foreground = 0;
    for (int k = 0; k < key_count; k++) begin
      if (int'(key_word_at(k, KY_PHASE)) == p && (int'(key_word_at(k, KY_FLAGS)) & (KEY_BACKGROUND | KEY_TRIGGERED)) == 0) begin
        key_state[k] = 1;
        key_queue[key_tail] = k;
        key_tail++;
        if ((int'(key_word_at(k, KY_FLAGS)) & KEY_INTERRUPTED) != 0) interrupted = k;
        else foreground = 1;
      end
    end
    while (key_head < key_tail || key_current >= 0) @(negedge core_clk);
    if (interrupted >= 0) begin
      // a core reset at the start of the next phase cuts this key's installation short
      wait_core(int'(key_word_at(interrupted, KY_ARG)));
      $display("PHASE %0d: core reset %0d cycles after the last word of the key for SA %0d", p,
               key_word_at(interrupted, KY_ARG), key_word_at(interrupted, KY_SA));
      return;
    end
    if (foreground) reg_poll(R_SA_VALID, 32'hFFFF, phase_word(p, PH_KEYS_VALID), 200);
    for (int w = 0; w < 2; w++)
      if (phase_word(p, PH_PN_WRITES + 2 * w) != 32'hFF)
        reg_write(R_SA_PN + 4 * phase_word(p, PH_PN_WRITES + 2 * w), phase_word(p, PH_PN_WRITES + 2 * w + 1));
    preempts_start(p);

    // frames
    @(negedge core_clk);
    release_cycle = cycle;
    released_phase = p;
    held_channels = 10'(phase_word(p, PH_HELD));
    holding = held_channels != 0;
    held_until = cycle + longint'(phase_word(p, PH_HELD_CYCLES));
    paced_channels = 10'(phase_word(p, PH_PACED));
    for (int s = 0; s < 10; s++) paced_due[s] = 0;
    frag_watch = mac_mode == MAC_LINE;
    cut_after = int'(phase_word(p, PH_CUT_AFTER));
    fab_done = phase_word(p, PH_FAB_AFTER) == 0;
    forever begin
      @(negedge core_clk);
      if (cut_after > 0 && phase_rx[p] >= cut_after) begin
        wait_core(int'(phase_word(p, PH_CUT_DELAY)));
        if ((flags & PHASE_CUT_BUSY) != 0) hold_every_port();
        $display("PHASE %0d: cut after %0d frames and %0d cycles, in mid-traffic%s", p, phase_rx[p], phase_word(p, PH_CUT_DELAY),
                 pick((flags & PHASE_CUT_BUSY) != 0, $sformatf(" with MAC ready held on channels %b", mac_hold), ""));
        frag_watch = 0;
        return;
      end
      if (!fab_done && phase_rx[p] >= int'(phase_word(p, PH_FAB_AFTER))) begin
        fab_reset_mid_access();
        fab_done = 1;
      end
      if (holding) held_step(p);
      if (phase_done[p] >= phase_frames[p] && phase_sent[p] >= phase_keys[p]) break;
    end
    frag_watch = 0;
    paced_channels = 0;
    end_checks(p);
    $display("PHASE %0d: %0d frames, %0d keys, registers checked%s", p, phase_frames[p], phase_keys[p],
             pick(test_mode, " in test mode", ""));
    test_mode = 1'b0;
  endtask

  // AHB-LITE PROTOCOL RUN
  task automatic ahb_suite();
    bit aborted;
    logic [31:0] want;
    logic [11:0] unmapped [0:8];

    // reset values of the core registers
    reg_expect(R_ID, 32'hFFFF_FFFF, 32'h4D53_5458);
    reg_expect(R_STATUS, 32'hFFFF_FFFF, 0);
    reg_expect(R_SA_VALID, 32'hFFFF_FFFF, 0);
    for (int i = 0; i < 16; i++) reg_expect(R_SA_PN + 4 * i, 32'hFFFF_FFFF, 0);
    for (int i = 0; i < 10; i++) reg_expect(R_FRAMES + 4 * i, 32'hFFFF_FFFF, 0);
    for (int i = 0; i < 5; i++) begin
      reg_expect(R_DISCARDS + 4 * i, 32'hFFFF_FFFF, 0);
      reg_expect(R_PREEMPTS + 4 * i, 32'hFFFF_FFFF, 0);
      reg_expect(R_FRAGMENT + 4 * i, 32'hFFFF_FFFF, 0);
    end

    // unused bits read 0, read-only registers keep their value
    reg_write(R_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(R_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3);
    reg_write(R_SCI_HI, 32'hFFFF_FFFF);
    reg_expect(R_SCI_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_write(R_SCI_LO, 32'hFFFF_FFFF);
    reg_expect(R_SCI_LO, 32'hFFFF_FFFF, 32'h0000_FFFF);
    for (int i = 0; i < 5; i++) begin
      reg_write(R_PORT_ID + 4 * i, 32'hFFFF_0000 | (32'h1111 * (i + 1)));
      reg_expect(R_PORT_ID + 4 * i, 32'hFFFF_FFFF, 32'h1111 * (i + 1));
    end
    reg_write(R_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(R_IRQ_STATUS, 32'hFFFF_FFFF, 0);
    begin
      bit resp;
      logic [31:0] unused;
      ahb_access(1, R_ID, 32'h1234_5678, 3'd2, unused, resp, aborted);
      ahb_access(1, R_SA_VALID, 32'hFFFF_FFFF, 3'd2, unused, resp, aborted);
      ahb_access(1, R_FRAMES, 32'hFFFF_FFFF, 3'd2, unused, resp, aborted);
    end
    reg_expect(R_ID, 32'hFFFF_FFFF, 32'h4D53_5458);
    reg_expect(R_SA_VALID, 32'hFFFF_FFFF, 0);
    reg_expect(R_FRAMES, 32'hFFFF_FFFF, 0);

    // two-cycle ERROR for other sizes and unmapped addresses, with no effect
    reg_expect_error(0, R_ID, 3'd0);
    reg_expect_error(0, R_SCI_HI, 3'd1);
    reg_expect_error(1, R_SCI_HI, 3'd1);
    reg_expect_error(1, R_SCI_LO, 3'd0);
    reg_expect_error(0, R_SA_PN, 3'd3);
    reg_expect_error(1, R_SA_PN + 4, 3'd1);
    reg_expect(R_SCI_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_expect(R_SCI_LO, 32'hFFFF_FFFF, 32'h0000_FFFF);
    reg_expect(R_SA_PN + 4, 32'hFFFF_FFFF, 0);
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h0FC;
    unmapped[2] = 12'h104;
    unmapped[3] = 12'h13C;
    unmapped[4] = 12'h1A8;
    unmapped[5] = 12'h1D4;
    unmapped[6] = 12'h1F4;
    unmapped[7] = 12'h214;
    unmapped[8] = 12'hFFC;
    for (int i = 0; i < 9; i++) begin
      reg_expect_error(0, unmapped[i], 3'd2);
      reg_expect_error(1, unmapped[i], 3'd2);
    end

    // back-to-back reads and writes, read after write, core registers in between
    bus_take();
    script_clear();
    script_write(R_SCI_HI, 32'hA5A5_0F0F);
    script_read(R_SCI_HI);
    script_write(R_PORT_ID + 8, 32'h0000_BEEF);
    script_write(R_PORT_ID + 12, 32'h0000_CAFE);
    script_read(R_PORT_ID + 8);
    script_read(R_PORT_ID + 12);
    script_read(R_ID);
    script_write(R_SA_PN + 4 * 12, 32'h0000_0055);
    script_read(R_SA_PN + 4 * 12);
    script_read(R_SA_VALID);
    script_write(R_IRQ_ENABLE, 32'h1);
    script_read(R_IRQ_ENABLE);
    script_add(1, T_NONSEQ, 0, 12'h030, 3'd2, 0, 0);
    script_read(R_ID);
    script_add(1, T_NONSEQ, 1, R_SCI_LO, 3'd0, 32'h1234, 0);
    script_read(R_SCI_LO);
    script_run(aborted);
    bus_give();
    begin
      logic [31:0] expect_data [0:15];
      bit expect_error [0:15];
      bit is_read [0:15];
      for (int i = 0; i < 16; i++) begin
        expect_error[i] = 0;
        is_read[i] = !sc_write[i];
        expect_data[i] = 0;
      end
      expect_data[1] = 32'hA5A5_0F0F;
      expect_data[4] = 32'h0000_BEEF;
      expect_data[5] = 32'h0000_CAFE;
      expect_data[6] = 32'h4D53_5458;
      expect_data[8] = 32'h0000_0055;
      expect_data[9] = 0;
      expect_data[11] = 32'h1;
      expect_error[12] = 1;
      expect_data[13] = 32'h4D53_5458;
      expect_error[14] = 1;
      expect_data[15] = 32'h0000_FFFF;
      for (int i = 0; i < 16; i++) begin
        if (sc_resp[i] != expect_error[i])
          fail($sformatf("back-to-back transfer %0d (%s): resp %0d, expected %0d", i, reg_name(sc_addr[i]), sc_resp[i],
                         expect_error[i]));
        if (is_read[i] && !expect_error[i] && sc_rdata[i] != expect_data[i])
          fail($sformatf("back-to-back read %0d of %s: %08h, expected %08h", i, reg_name(sc_addr[i]), sc_rdata[i], expect_data[i]));
      end
    end

    // IDLE and BUSY with hsel high, transfers to another slave with wait states
    bus_take();
    script_clear();
    script_add(1, T_IDLE, 0, R_SCI_HI, 3'd2, 0, 0);
    script_add(1, T_NONSEQ, 0, R_ID, 3'd2, 0, 0);
    script_add(1, T_BUSY, 0, R_STATUS, 3'd2, 0, 0);
    script_add(1, T_SEQ, 0, R_STATUS, 3'd2, 0, 0);
    script_add(1, T_BUSY, 1, R_SCI_HI, 3'd2, 0, 0);
    script_add(1, T_SEQ, 1, R_SCI_HI, 3'd2, 32'h0BAD_F00D, 0);
    script_add(0, T_NONSEQ, 1, R_SCI_HI, 3'd2, 32'hDEAD_DEAD, 3);
    script_add(1, T_NONSEQ, 0, R_SCI_HI, 3'd2, 0, 0);
    script_add(0, T_NONSEQ, 0, R_ID, 3'd2, 0, 2);
    script_add(1, T_NONSEQ, 0, R_SA_PN + 4 * 12, 3'd2, 0, 0);
    script_add(1, T_IDLE, 1, R_SCI_HI, 3'd2, 32'h1111_1111, 0);
    script_add(0, T_IDLE, 1, R_SCI_HI, 3'd2, 32'h2222_2222, 0);
    script_read(R_SCI_HI);
    script_run(aborted);
    bus_give();
    if (sc_resp[1] || sc_rdata[1] != 32'h4D53_5458) fail("read of ID after IDLE failed");
    if (sc_resp[3] || sc_rdata[3] != 32'h0) fail($sformatf("SEQ read of STATUS after BUSY: %08h", sc_rdata[3]));
    if (sc_resp[5]) fail("SEQ write of SCI_MAC_HI after BUSY ended with ERROR");
    if (sc_resp[7] || sc_rdata[7] != 32'h0BAD_F00D)
      fail($sformatf("SCI_MAC_HI reads %08h after a write to another slave, expected 0BADF00D", sc_rdata[7]));
    if (sc_resp[9] || sc_rdata[9] != 32'h55) fail("SA_PN12 read behind another slave's wait states failed");
    if (sc_resp[12] || sc_rdata[12] != 32'h0BAD_F00D) fail("IDLE transfers changed SCI_MAC_HI");

    // hready low from another slave while this slave's address phase waits
    bus_take();
    script_clear();
    script_add(0, T_NONSEQ, 0, R_ID, 3'd2, 0, 4);
    script_write(R_SCI_LO, 32'h0000_0042);
    script_add(0, T_NONSEQ, 1, R_SCI_LO, 3'd2, 32'h0000_0099, 1);
    script_read(R_SCI_LO);
    script_run(aborted);
    bus_give();
    if (sc_resp[3] || sc_rdata[3] != 32'h42) fail($sformatf("SCI_MAC_LO reads %08h, expected 00000042", sc_rdata[3]));

    // the configuration back to its reset values for the traffic
    reg_write(R_SCI_HI, 0);
    reg_write(R_SCI_LO, 0);
    for (int i = 0; i < 5; i++) reg_write(R_PORT_ID + 4 * i, i + 1);
    reg_write(R_IRQ_ENABLE, 32'h3);

    // SA_PN12 was raised above, so the traffic starts from a core reset
    core_reset_pulse();
    after_reset();
    $display("AHB: reset values, unused bits, ERROR responses, back-to-back, IDLE, BUSY and other-slave transfers checked");
  endtask

  // START
  task automatic start_up();
    bit aborted;
    // Both resets start high for a few cycles so that the core reset synchronizer's output rises and
    // then falls: a flop on a stopped gated clock resets only on that falling edge.
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(8 * FAB_PERIOD_NS);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_at = $realtime;
    fab_reset_at = $realtime;
    #(CORE_RESET_NS > FAB_RESET_NS ? CORE_RESET_NS : FAB_RESET_NS);
    release_fab_reset();
    if (test == "ahb") begin
      // fabric reset values, starting in the first cycle, with the core domain still in reset
      bus_take();
      script_clear();
      script_read(R_IRQ_ENABLE);
      script_read(R_IRQ_STATUS);
      script_read(R_SCI_HI);
      script_read(R_SCI_LO);
      for (int p = 0; p < 5; p++) script_read(R_PORT_ID + 4 * p);
      script_read(R_ID);
      script_read(R_STATUS);
      script_run(aborted);
      bus_give();
      for (int i = 0; i < 11; i++) if (sc_resp[i]) fail($sformatf("reset-value read of %s ended with ERROR", reg_name(sc_addr[i])));
      if (sc_rdata[0] != 0 || sc_rdata[1] != 0 || sc_rdata[2] != 0 || sc_rdata[3] != 0)
        fail($sformatf("fabric reset values %08h %08h %08h %08h, expected zero", sc_rdata[0], sc_rdata[1], sc_rdata[2], sc_rdata[3]));
      for (int p = 0; p < 5; p++)
        if (sc_rdata[4 + p] != p + 1) fail($sformatf("PORT_ID%0d reset value %08h", p, sc_rdata[4 + p]));
      if (sc_rdata[9] != 32'h4D53_5458) fail($sformatf("ID reads %08h", sc_rdata[9]));
      if (sc_rdata[10] != 32'h1) fail($sformatf("STATUS reads %08h with the core domain in reset", sc_rdata[10]));
    end
    first_access_after_fab_reset(0, 0);
    reg_expect_error(0, R_SA_VALID, 3'd2);
    reg_expect(R_STATUS, 32'hFFFF_FFFF, 32'h1);
    core_rst_n = 1'b1;
    first_access_after_core_reset();
    after_reset();
  endtask

  // FIGURES
  // Frames marked with a bound case are measured from the first offer of their first beat to output byte 28.
  // A frame started by TRIGGER_QUIET is given with its offset from the preemptable frames of its trial,
  // one of case R3-4-load with its offset, counted from the cycle after its port's next preemptable frame started.
  task automatic express_report(output string why);
    longint latency;
    longint worst;
    int count [0:BOUND_CASES-1];
    int over  [0:BOUND_CASES-1];
    longint most [0:BOUND_CASES-1];
    int most_frame [0:BOUND_CASES-1];
    int lead;
    int b;
    int first;
    string where;
    worst = 0;
    for (int i = 0; i < BOUND_CASES; i++) begin
      count[i] = 0;
      over[i] = 0;
      most[i] = -1;
      most_frame[i] = -1;
    end

    // per frame
    for (int f = 0; f < frame_count; f++) begin
      b = f_bound(f);
      if (b == 0) continue;
      if (b >= BOUND_CASES || f_stream(f) % 2 == 0) fail($sformatf("frame %0d: bound case %0d on %s", f, b, stream_name(f_stream(f))));
      where = "";
      if (int'(frame_word(f, FR_TRIGGER)) == TRIGGER_QUIET) begin
        first = int'(frame_word(f, FR_TRIGGER_FRAME));
        lead = int'(frame_word(f, FR_DELAY)) - int'(frame_word(first, FR_DELAY));
        where = $sformatf(" offset=%0d preemptable=%0d", lead, f - first);
      end
      if (b == BOUND_LOAD) begin
        first = int'(frame_word(f, FR_TRIGGER_FRAME));
        where = $sformatf(" offset=%0d after frame %0d's first beat moved at cycle %0d", int'(frame_word(f, FR_DELAY)), first,
                          fr_sof_at[first]);
      end
      latency = (fr_byte28_at[f] < 0 || fr_first_offer[f] < 0) ? 64'd999999 : fr_byte28_at[f] - fr_first_offer[f];
      $display("EXPRESS case=%s frame=%0d port=%0d sa=%0d len=%0d%s: offered at cycle %0d, taken at %0d, byte 28 at %0d, cycles=%0d",
               bound_name(b), f, f_stream(f) / 2, f_sa(f), f_len(f), where, fr_first_offer[f], fr_sof_at[f], fr_byte28_at[f],
               latency);
      if (latency > EXPRESS_BOUND)
        $display("EXPRESS OVER case=%s frame=%0d port=%0d cycles=%0d: %0d waiting for the first beat to be taken, %0d from then to byte 28",
                 bound_name(b), f, f_stream(f) / 2, latency, fr_sof_at[f] - fr_first_offer[f], fr_byte28_at[f] - fr_sof_at[f]);
      count[b]++;
      if (latency > EXPRESS_BOUND) over[b]++;
      if (latency > most[b]) begin
        most[b] = latency;
        most_frame[b] = f;
      end
      if (latency > worst) worst = latency;
    end

    // per case
    why = "";
    for (int i = 1; i < BOUND_CASES; i++) begin
      if (count[i] == 0) continue;
      $display("EXPRESS case=%s worst cycles=%0d (frame %0d, port %0d), %0d of %0d frames above %0d", bound_name(i), most[i],
               most_frame[i], f_stream(most_frame[i]) / 2, over[i], count[i], EXPRESS_BOUND);
      if (over[i] > 0)
        why = {why, pick(why == "", "", "; "), $sformatf("case %s %0d cycles at frame %0d (%0d of %0d frames above)",
                                                         bound_name(i), most[i], most_frame[i], over[i], count[i])};
    end
    $display("FIGURE express_latency %0d", worst);
  endtask

  task automatic report();
    real cycles;
    real mbps;
    string over;
    string why;
    longint first;
    longint last;
    int waits;
    int most;
    if (test == "workload") begin
      cycles = real'(fr_beat_at[param(0)][1] - fr_beat_at[param(0)][0]);
      $display("FIGURE block_cycles %0.2f", cycles / 80.0);
      mbps = real'(window_bytes[1] - window_bytes[0]) * 8.0 * 1000.0 / (real'(window_cycle[1] - window_cycle[0]) * period_ns);
      $display("FIGURE mbps %0.1f", mbps);
      $display("FIGURE steady_start_ns %0.1f", window_ns[0]);
      $display("FIGURE steady_end_ns %0.1f", window_ns[1]);
      $display("WORKLOAD %0d bytes in %0d cycles between first beats %0d and %0d of five streams with their own SAs",
               window_bytes[1] - window_bytes[0], window_cycle[1] - window_cycle[0], param(2), param(3));
      // Round-robin with four operations a turn: the k-th frames of the five streams end within about a
      // round of one another, and each stream waits for the other four turns once per four of its blocks.
      for (int k = 0; k < 4; k++) begin
        first = -1;
        last = -1;
        most = 0;
        for (int g = param(1) + 5 * k; g < param(1) + 5 * k + 5; g++) begin
          if (first < 0 || fr_done_at[g] < first) first = fr_done_at[g];
          if (fr_done_at[g] > last) last = fr_done_at[g];
          waits = fr_waits[g];
          if (waits > most) most = waits;
          if (waits > (f_len(g) + 3) / 64 + 3)
            fail($sformatf("%s frame %0d waited %0d times for %0d cycles or more, more than once per four blocks", stream_name(f_stream(g)),
                           g, waits, LONG_WAIT));
        end
        $display("ROUND frames %0d to %0d of the five streams ended at cycles %0d to %0d, %0d apart, at most %0d long waits a frame",
                 param(1) + 5 * k, param(1) + 5 * k + 4, first, last, last - first, most);
        if (last - first > 400) fail($sformatf("frames %0d to %0d ended %0d cycles apart, more than two rounds of the round-robin",
                                               param(1) + 5 * k, param(1) + 5 * k + 4, last - first));
      end
      if (cycles / 80.0 > 10.0) fail($sformatf("block_cycles %0.2f, more than 10", cycles / 80.0));
      if (mbps < 1400.0) fail($sformatf("mbps %0.1f, less than 1400", mbps));
    end
    over = "";
    if (test == "express") express_report(over);
    if (test == "slowports") begin
      mbps = real'(port0_bytes) * 8.0 * 1000.0 / real'(port0_last_ns - port0_first_ns);
      $display("SLOWPORTS port 0 carried %0d bytes at %0.1f Mb/s of frame data (line rate less overhead: 984.7)", port0_bytes, mbps);
      if (mbps < 900.0) fail($sformatf("port 0 kept only %0.1f Mb/s", mbps));
    end
    $display("RELEASE first MAC beat at least %0d cycles after the fourth beat moved on preemptable channels (frame %0d), %0d on express channels (frame %0d)",
             release_first[0], release_frame[0], release_first[1], release_frame[1]);
    $display("ROOM most words held beyond the MAC per stream: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", room_worst[0], room_worst[1],
             room_worst[2], room_worst[3], room_worst[4], room_worst[5], room_worst[6], room_worst[7], room_worst[8], room_worst[9]);
    if (mac_mode == MAC_LINE) begin
      $display("MERGE preemptions by the MAC merge model per port: %0d %0d %0d %0d %0d", mm_preempts[0], mm_preempts[1],
               mm_preempts[2], mm_preempts[3], mm_preempts[4]);
      most = 0;
      for (int st = 0; st < FRAG_STATES; st++) begin
        $display("FRAGMENT reads %s, ports 0 to 4: %0d %0d %0d %0d %0d", state_name(st), frag_reads[st][0], frag_reads[st][1],
                 frag_reads[st][2], frag_reads[st][3], frag_reads[st][4]);
        for (int p = 0; p < 5; p++) most = most + frag_reads[st][p];
      end
      $display("FRAGMENT %0d reads checked, %0d outside the values of their window", most, frag_misses);
    end
    $display("CHECKED %0d frames byte for byte (%0d bytes), %0d discarded, %0d lost to core resets, %0d bytes from the queue manager",
             frames_rx, bytes_out, frames_discarded, frames_lost, bytes_in);
    $display("CHECKED %0d keys, %0d AHB transfers, %0d core resets, %0d fabric resets", keys_sent, ahb_transfers, core_resets,
             fab_resets);

    // every failed check of the report in one line
    why = "";
    if (over != "") why = $sformatf("express latency above the bound of %0d cycles: %s", EXPRESS_BOUND, over);
    if (held_misses > 0)
      why = {why, pick(why == "", "", "; "), $sformatf("%0d held-channel phases with frames of other ports not out while the channel was held; first: %s",
                                                        held_misses, held_first_miss)};
    if (preempt_misses > 0)
      why = {why, pick(why == "", "", "; "), $sformatf("PREEMPTS counts wrong in %0d phases (%s)", preempt_misses,
                                                        preempt_misses_seen)};
    if (frag_misses > 0)
      why = {why, pick(why == "", "", "; "), $sformatf("%0d FRAGMENT reads outside the values their fields had during the read; first: %s",
                                                        frag_misses, frag_first_miss)};
    if (why != "") fail(why);
  endtask

  // MAIN
  initial begin
    int f;
    int s;
    started = 0;
    finished = 0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    qm_valid = 1'b0;
    qm_data = 0;
    qm_sof = 0;
    qm_eof = 0;
    qm_bytes = 0;
    qm_port = 0;
    qm_express = 0;
    qm_sa = 0;
    qm_len = 0;
    key_valid = 1'b0;
    key_data = 0;
    key_sa = 0;
    key_last = 0;
    mac_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = T_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
    bus_other = 0;
    other_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = -1;
    run_name = test == "interleave" ? $sformatf("%s seed %0d", test, seed) : test;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test.len() * 7919);
    if (rng_state == 0) rng_state = 1;

    qm_policy = QM_FRAME;
    qm_rotate = 0;
    qm_gap_pct = 0;
    mac_mode = MAC_ALWAYS;
    key_gap_pct = 0;
    if (test == "express") qm_policy = QM_PRIORITY;
    if (test == "interleave") begin
      qm_policy = QM_BEAT;
      qm_gap_pct = 15;
      mac_mode = MAC_RANDOM;
      key_gap_pct = 40;
    end
    if (test == "reset_single" || test == "reset_cross") qm_gap_pct = 5;
    if (test == "keys") mac_mode = MAC_RANDOM;
    if (test == "slowports" || test == "preempt") begin
      qm_policy = QM_PRIORITY;
      mac_mode = MAC_LINE;
    end

    for (int i = 0; i < VEC_WORDS; i++) vec[i] = 0;
    $readmemh(test == "interleave" ? $sformatf("tests/cases/interleave_%0d.hex", seed) : $sformatf("tests/cases/%s.hex", test), vec);
    if (vec[0] != 32'h4D53_5458 || vec[1] != 32'd2) begin
      $display("BENCH FAIL %s: no vectors for this run in tests/cases (unknown test or seed)", run_name);
      $finish;
    end
    frame_count = int'(vec[2]);
    frame_base = int'(vec[3]);
    key_count = int'(vec[4]);
    key_base = int'(vec[5]);
    phase_count = int'(vec[6]);
    phase_base = int'(vec[7]);
    if (frame_count > MAX_FRAMES || key_count > MAX_KEYS || phase_count > MAX_PHASES || int'(vec[9]) > VEC_WORDS) begin
      $display("BENCH FAIL %s: vector file larger than the bench's tables", run_name);
      $finish;
    end

    // tables
    cycle = 0;
    received_below = 0;
    last_progress_ns = 0;
    core_reset_at = 0;
    fab_reset_at = 0;
    core_flushed = 0;
    reset_seen = 0;
    for (int i = 0; i < 10; i++) begin
      st_total[i] = 0;
      st_head[i] = 0;
      rx_ptr[i] = 0;
      rx_frame[i] = -1;
      rx_pos[i] = 0;
      rx_bad[i] = 0;
      rx_spans[i] = "";
      rx_span_start[i] = -1;
    end
    for (int p = 0; p < MAX_PHASES; p++) begin
      phase_first[p] = 0;
      phase_frames[p] = 0;
      phase_done[p] = 0;
      phase_rx[p] = 0;
      phase_keys[p] = 0;
      phase_sent[p] = 0;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      fr_state[i] = F_WAIT;
      fr_ready_at[i] = 0;
      fr_beats[i] = 0;
      fr_first_offer[i] = -1;
      fr_sof_at[i] = -1;
      fr_byte28_at[i] = -1;
      fr_block0_at[i] = -1;
      fr_moved_at[i] = -1;
      fr_shown_at[i] = -1;
      fr_done_at[i] = -1;
      fr_waits[i] = 0;
      fr_beat_at[i][0] = 0;
      fr_beat_at[i][1] = 0;
    end
    for (f = 0; f < frame_count; f++) begin
      s = f_stream(f);
      st_frames[s][st_total[s]] = f;
      st_total[s]++;
      if (phase_frames[f_phase(f)] == 0) phase_first[f_phase(f)] = f;
      phase_frames[f_phase(f)]++;
    end
    for (int k = 0; k < MAX_KEYS; k++) begin
      key_state[k] = 0;
      key_due[k] = -1;
      key_offered[k] = -1;
      key_queue[k] = 0;
    end
    for (int k = 0; k < key_count; k++)
      if ((int'(key_word_at(k, KY_FLAGS)) & (KEY_BACKGROUND | KEY_TRIGGERED)) != 0) phase_keys[int'(key_word_at(k, KY_PHASE))]++;
    key_head = 0;
    key_tail = 0;
    key_current = -1;
    key_word = 0;
    key_hold = 0;
    key_sa_since = 0;
    for (int sa = 0; sa < 16; sa++) begin
      sa_open[sa] = 0;
      sa_busy_from[sa] = 0;
      sa_busy_until[sa] = -1;
    end
    prev_valid = 0;
    prev_ready = 0;
    prev_last = 0;
    prev_keep = 0;
    prev_data = 0;
    prev_live = 0;
    hold_mid_frame = 0;
    mac_hold = 0;
    for (int s = 0; s < 10; s++) mac_stall_until[s] = 0;
    held_channels = 0;
    holding = 0;
    held_until = 0;
    paced_channels = 0;
    for (int s = 0; s < 10; s++) paced_due[s] = 0;
    held_misses = 0;
    held_first_miss = "";
    preempt_misses = 0;
    preempt_misses_seen = "";
    for (int p = 0; p < 5; p++) begin
      preempts_before[p] = 0;
      mm_state[p] = MM_IDLE;
      mm_due[p] = 0;
      mm_frag[p] = 0;
      mm_preempts[p] = 0;
      express_shown[p] = -1;
      express_shown_at[p] = 0;
      fragment_clear(p);
      for (int st = 0; st < FRAG_STATES; st++) frag_reads[st][p] = 0;
    end
    frag_watch = 0;
    frag_port = -1;
    frag_open = 0;
    frag_taken_n = 0;
    frag_left_n = 0;
    frag_misses = 0;
    frag_first_miss = "";
    for (int s = 0; s < 10; s++) begin
      room_charged[s] = 0;
      room_read[s] = 0;
      room_worst[s] = 0;
      idle_since[s] = -1;
    end
    qm_current = 0;
    qm_current_p = 0;
    released_phase = -1;
    release_cycle = 0;
    bytes_in = 0;
    bytes_out = 0;
    frames_rx = 0;
    frames_lost = 0;
    frames_discarded = 0;
    keys_sent = 0;
    ahb_transfers = 0;
    core_resets = 0;
    fab_resets = 0;
    group_sofs = 0;
    window_cycle[0] = 0;
    window_cycle[1] = 0;
    window_bytes[0] = 0;
    window_bytes[1] = 0;
    window_ns[0] = 0;
    window_ns[1] = 0;
    port0_first_ns = -1;
    port0_last_ns = 0;
    port0_bytes = 0;
    for (int i = 0; i < 2; i++) begin
      release_first[i] = -1;
      release_frame[i] = -1;
    end
    sc_n = 0;
    ahb_busy = 0;
    mon_live = 0;
    mon_data_phase = 0;
    mon_error_first = 0;
    mon_fabric = 0;
    mon_bad = 0;
    mon_addr = 0;
    mon_cycles = 0;
    started = 1;

    $display("RUN %s: %0d frames, %0d keys, %0d phases, core clock %0.3f ns", run_name, frame_count, key_count, phase_count,
             period_ns);
    if (mac_mode == MAC_LINE)
      fork
        fragment_reader();
      join_none
    start_up();
    if (test == "ahb") ahb_suite();
    for (int p = 0; p < phase_count; p++) run_phase(p);
    wait_core(20);
    for (int i = 0; i < 5; i++) begin
      logic [31:0] value;
      reg_read(R_PREEMPTS + 4 * i, value);
      if (mac_mode == MAC_LINE) fragment_read(i);
      else reg_read(R_FRAGMENT + 4 * i, value);
    end
    report();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
