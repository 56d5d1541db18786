// Scheduler with per-SA state, stream descriptors, block queues, op choice and abort.
module mstx_sched (
    input          clk,
    input          rst_n,

    // PN allocation
    input          pn_req,
    input  [3:0]   pn_sa,
    output reg     pn_ack,
    output reg     pn_ok,
    output reg [31:0] pn_value,

    // frame descriptors
    input          fd_valid,
    input  [3:0]   fd_stream,
    input  [3:0]   fd_sa,
    input  [10:0]  fd_len,
    input  [95:0]  fd_iv,
    input  [127:0] fd_aad,

    // plaintext blocks
    output [9:0]   blk_space,
    input          blk_valid,
    input  [3:0]   blk_stream,
    input  [127:0] blk_data,
    input  [4:0]   blk_bytes,
    input          blk_last,

    // ops to the cipher lane
    output         op_valid,
    input          op_ready,
    output [1:0]   op_kind,
    output [3:0]   op_stream,
    output [3:0]   op_sa,
    output         op_express,
    output [95:0]  op_iv,
    output [31:0]  op_ctr,
    output [127:0] op_data,
    output [4:0]   op_bytes,
    output         op_first,
    output         op_last,
    output [127:0] op_aad,
    output [10:0]  op_len,
    output         op_abort,

    // ops done
    input          done_valid,
    input  [1:0]   done_kind,
    input  [3:0]   done_stream,
    input  [3:0]   done_sa,
    input          done_first,
    input          done_last,

    // key installation
    input          lock_req,
    input  [3:0]   lock_sa,
    output reg     lock_grant,
    input          hop_req,
    input  [3:0]   hop_sa,
    output reg     hop_taken,
    input          install_done,
    input  [3:0]   install_sa,

    // register block
    input          pnw_valid,
    input  [3:0]   pnw_sa,
    input  [31:0]  pnw_value,
    output reg [15:0] sa_valid,
    input  [3:0]   st_sa,
    output [31:0]  st_pn,
    output reg     exhausted,
    output reg [4:0] preempt,

    // output unit
    output reg [9:0] frame_start,
    input  [54:0]  pfrag_out,
    input  [54:0]  pfrag_left
);

localparam KIND_DATA = 2'd0;
localparam KIND_J0 = 2'd1;
localparam KIND_H = 2'd2;

localparam [9:0] EXPRESS_STREAMS = 10'b1010101010;

integer sa_index;
integer entry;
integer slot;
genvar stream;
genvar port;

// PER-SA STATE
reg [511:0] next_pn;  // 32 bits per SA
reg [63:0]  in_use;   // 4 bits per SA, frames whose J0 op is not done

// The incremented PN is written back one cycle after the allocation, and exhaustion is found
// then from pn_value, which keeps the incrementer and the all-ones check off the path from pn_sa.
// A request for the same SA in that cycle takes the incremented value directly.
reg        alloc_pending;
reg [3:0]  alloc_pending_sa;

wire [31:0] pn_incremented = pn_value + 32'd1;
wire        pn_last = &pn_value;
wire        alloc_follow = alloc_pending & (pn_sa == alloc_pending_sa);
wire [31:0] alloc_pn = alloc_follow ? pn_incremented : next_pn[32*pn_sa +: 32];
wire        allocate = pn_req & sa_valid[pn_sa] & ~(alloc_follow & pn_last);

wire        frame_end = done_valid & (done_kind == KIND_J0);

assign st_pn = next_pn[32*st_sa +: 32];

// PN write from the register block
// A raise that meets an allocation, its write-back or an installation of the same SA waits, so
// that the comparison always sees the PN it replaces.
reg        pnw_pending;
reg [3:0]  pnw_pending_sa;
reg [31:0] pnw_pending_value;

wire [31:0] pnw_current = next_pn[32*pnw_pending_sa +: 32];
wire        pnw_blocked = (pn_req & (pn_sa == pnw_pending_sa)) | (alloc_pending & (alloc_pending_sa == pnw_pending_sa)) | (install_done & (install_sa == pnw_pending_sa));
wire        pnw_apply = pnw_pending & ~pnw_blocked;
wire        pnw_raise = pnw_apply & (pnw_pending_value > pnw_current);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pnw_pending <= 1'b0;
        pnw_pending_sa <= 4'd0;
        pnw_pending_value <= 32'd0;
    end
    else if (pnw_valid) begin
        pnw_pending <= 1'b1;
        pnw_pending_sa <= pnw_sa;
        pnw_pending_value <= pnw_value;
    end
    else if (pnw_apply) begin
        pnw_pending <= 1'b0;
    end
end

// Lock for installation
// The grant also waits for a PN request of the same SA in this cycle, which would raise in_use.
wire [3:0] lock_in_use = in_use[4*lock_sa +: 4];
wire       lock_free = (lock_in_use == 4'd0) & ~(pn_req & (pn_sa == lock_sa));
wire       lock_now = lock_req & ~lock_grant & lock_free;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        lock_grant <= 1'b0;
    else
        lock_grant <= lock_req & (lock_grant | lock_free);
end

// Allocation response
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pn_ack <= 1'b0;
        pn_ok <= 1'b0;
        pn_value <= 32'd0;
        exhausted <= 1'b0;
        alloc_pending <= 1'b0;
        alloc_pending_sa <= 4'd0;
    end
    else begin
        pn_ack <= pn_req;
        pn_ok <= allocate;
        pn_value <= alloc_pn;
        exhausted <= alloc_pending & pn_last;
        alloc_pending <= allocate;
        alloc_pending_sa <= pn_sa;
    end
end

// Valid, next PN and frames in use
wire [15:0] install_hit = {15'd0, install_done} << install_sa;
wire [15:0] lock_hit = {15'd0, lock_now} << lock_sa;
wire [15:0] alloc_hit = {15'd0, allocate} << pn_sa;
wire [15:0] raise_hit = {15'd0, pnw_raise} << pnw_pending_sa;
wire [15:0] writeback_hit = {15'd0, alloc_pending} << alloc_pending_sa;
wire [15:0] release_hit = {15'd0, frame_end} << done_sa;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sa_valid <= 16'd0;
        next_pn <= 512'd0;
        in_use <= 64'd0;
    end
    else begin
        for (sa_index = 0; sa_index < 16; sa_index = sa_index + 1) begin
            if (install_hit[sa_index]) begin
                sa_valid[sa_index] <= 1'b1;
                next_pn[32*sa_index +: 32] <= 32'd1;
            end
            else begin
                if (lock_hit[sa_index] || (writeback_hit[sa_index] && pn_last))
                    sa_valid[sa_index] <= 1'b0;
                if (raise_hit[sa_index])
                    next_pn[32*sa_index +: 32] <= pnw_pending_value;
                else if (writeback_hit[sa_index] && !pn_last)
                    next_pn[32*sa_index +: 32] <= pn_incremented;
            end

            if (alloc_hit[sa_index] && !release_hit[sa_index])
                in_use[4*sa_index +: 4] <= in_use[4*sa_index +: 4] + 4'd1;
            else if (release_hit[sa_index] && !alloc_hit[sa_index])
                in_use[4*sa_index +: 4] <= in_use[4*sa_index +: 4] - 4'd1;
        end
    end
end

// CHOSEN OP AND ROUNDS STAGE
reg        select_valid;
reg [9:0]  select_stream;   // one-hot, zero for the H op
reg [19:0] select_entry;    // one-hot queue entry of a DATA op
reg        select_j0;
reg        select_h;

reg        rounds_valid;
reg [9:0]  rounds_stream;
reg        rounds_j0;
reg        rounds_h;
reg        rounds_express;

wire accept = select_valid & op_ready;

// An op leaves the rounds stage, for good, in the first cycle with op_ready high after it was
// taken. Abort is held off in that cycle, so it only ever hits an op still in rounds.
wire select_express_data = select_valid & (|(select_stream & EXPRESS_STREAMS)) & ~select_j0;

// Only an express frame's first DATA op aborts. Later express ops wait for the op in rounds, at most
// one op time, so that a long express frame cannot keep preemptable and H ops out of the lane.
wire abort_ready = rounds_valid & ~rounds_express & select_express_data & op_first;

assign op_abort = abort_ready & ~op_ready;

// The aborted op is taken back one cycle after the abort, which keeps op_ready off the counter
// paths. Until then its stream still looks as if the op were taken, so the stream is left out of
// the choice in the abort cycle and the choice made in the cycle after is dropped. Both matter
// only when the waiting express op stops being eligible meanwhile.
reg       undo_valid;
reg [9:0] undo_stream;
reg       undo_j0;
reg       undo_h;
reg [4:0] undo_express_port;  // port of the express op that aborted, one-hot

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        undo_valid <= 1'b0;
        undo_stream <= 10'd0;
        undo_j0 <= 1'b0;
        undo_h <= 1'b0;
        undo_express_port <= 5'd0;
    end
    else begin
        undo_valid <= op_abort;
        undo_stream <= rounds_stream;
        undo_j0 <= rounds_j0;
        undo_h <= rounds_h;
        undo_express_port <= {select_stream[9], select_stream[7], select_stream[5], select_stream[3], select_stream[1]};
    end
end

// STREAMS
wire [9:0]    data_eligible;
wire [9:0]    j0_eligible;
wire [9:0]    first_pending;
wire [9:0]    frame_started;
wire [9:0]    all_taken;
wire [9:0]    issue_pointer;
wire [9:0]    queue_free;
wire [39:0]   stream_sa;
wire [959:0]  stream_iv;
wire [1279:0] stream_aad;
wire [109:0]  stream_len;
wire [69:0]   stream_block;
wire [2559:0] entry_data;
wire [99:0]   entry_bytes;
wire [19:0]   entry_last;

generate
    for (stream = 0; stream < 10; stream = stream + 1) begin : g_stream
        wire fd_hit = fd_valid & (fd_stream == stream);
        wire push = blk_valid & (blk_stream == stream);
        wire pop = done_valid & (done_kind == KIND_DATA) & (done_stream == stream);
        wire ended = frame_end & (done_stream == stream);
        wire take_data = accept & select_stream[stream] & ~select_j0;
        wire take_j0 = accept & select_stream[stream] & select_j0;
        wire undo_data = undo_valid & undo_stream[stream] & ~undo_j0;
        wire undo_final = undo_valid & undo_stream[stream] & undo_j0;

        // descriptor
        reg [3:0]   sa;
        reg [95:0]  iv;
        reg [127:0] aad;
        reg [10:0]  len;
        reg         frame_valid;
        reg [6:0]   block_index;  // DATA ops taken, counter block is index + 2
        reg         last_taken;
        reg         j0_taken;

        // two-entry block queue, entries stay in place until done
        reg [127:0] data0;
        reg [127:0] data1;
        reg [4:0]   bytes0;
        reg [4:0]   bytes1;
        reg         last0;
        reg         last1;
        reg [1:0]   full;
        reg [1:0]   issued;
        reg         write_pointer;
        reg         next_issue;
        reg         pop_pointer;

        wire waiting = full[next_issue] & ~issued[next_issue];

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sa <= 4'd0;
                iv <= 96'd0;
                aad <= 128'd0;
                len <= 11'd0;
            end
            else if (fd_hit) begin
                sa <= fd_sa;
                iv <= fd_iv;
                aad <= fd_aad;
                len <= fd_len;
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                frame_valid <= 1'b0;
                block_index <= 7'd0;
                last_taken <= 1'b0;
                j0_taken <= 1'b0;
            end
            else if (fd_hit) begin
                frame_valid <= 1'b1;
                block_index <= 7'd0;
                last_taken <= 1'b0;
                j0_taken <= 1'b0;
            end
            else begin
                if (ended)
                    frame_valid <= 1'b0;
                if (take_data) begin
                    block_index <= block_index + 7'd1;
                    last_taken <= next_issue ? last1 : last0;
                end
                if (undo_data) begin
                    block_index <= block_index - 7'd1;
                    last_taken <= 1'b0;
                end
                if (take_j0)
                    j0_taken <= 1'b1;
                if (undo_final)
                    j0_taken <= 1'b0;
            end
        end

        // queue data
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                data0 <= 128'd0;
                bytes0 <= 5'd0;
                last0 <= 1'b0;
            end
            else if (push && !write_pointer) begin
                data0 <= blk_data;
                bytes0 <= blk_bytes;
                last0 <= blk_last;
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                data1 <= 128'd0;
                bytes1 <= 5'd0;
                last1 <= 1'b0;
            end
            else if (push && write_pointer) begin
                data1 <= blk_data;
                bytes1 <= blk_bytes;
                last1 <= blk_last;
            end
        end

        // queue pointers
        // Issue, abort and pop never touch the same entry in one cycle: an abort takes back the
        // newest issued entry, a pop frees the oldest, and the op in rounds is never done.
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                full <= 2'b00;
                issued <= 2'b00;
                write_pointer <= 1'b0;
                next_issue <= 1'b0;
                pop_pointer <= 1'b0;
            end
            else begin
                if (push) begin
                    full[write_pointer] <= 1'b1;
                    write_pointer <= ~write_pointer;
                end
                if (take_data) begin
                    issued[next_issue] <= 1'b1;
                    next_issue <= ~next_issue;
                end
                if (undo_data) begin
                    issued[~next_issue] <= 1'b0;
                    next_issue <= ~next_issue;
                end
                if (pop) begin
                    full[pop_pointer] <= 1'b0;
                    issued[pop_pointer] <= 1'b0;
                    pop_pointer <= ~pop_pointer;
                end
            end
        end

        // A block pushed in this cycle counts as waiting, so the choice made now can name it.
        assign data_eligible[stream] = frame_valid & (waiting | push);
        assign j0_eligible[stream] = frame_valid & last_taken & ~j0_taken;
        assign first_pending[stream] = (block_index == 7'd0);
        assign frame_started[stream] = frame_valid & ~first_pending[stream] & ~j0_taken;
        assign all_taken[stream] = last_taken;
        assign issue_pointer[stream] = next_issue;
        assign queue_free[stream] = ~full[write_pointer];

        assign stream_sa[4*stream +: 4] = sa;
        assign stream_iv[96*stream +: 96] = iv;
        assign stream_aad[128*stream +: 128] = aad;
        assign stream_len[11*stream +: 11] = len;
        assign stream_block[7*stream +: 7] = block_index;
        assign entry_data[256*stream +: 128] = data0;
        assign entry_data[256*stream+128 +: 128] = data1;
        assign entry_bytes[10*stream +: 5] = bytes0;
        assign entry_bytes[10*stream+5 +: 5] = bytes1;
        assign entry_last[2*stream +: 2] = {last1, last0};
    end
endgenerate

assign blk_space = queue_free;

// SUSPEND DECISION
wire [4:0]  suspend_ok;
wire [4:0]  resume_ok;
wire [4:0]  preemptable_started;
wire [4:0]  preemptable_closing;
wire [54:0] preemptable_remaining;
wire [4:0]  express_active;

// The remaining data bytes exclude the 12 address bytes, which leave in the clear. Once the last
// block is taken the difference may wrap, so it is forced to zero.
generate
    for (port = 0; port < 5; port = port + 1) begin : g_lane_position
        wire [10:0] taken_bytes = {stream_block[7*(2*port) +: 7], 4'd0};
        wire [10:0] data_bytes = stream_len[11*(2*port) +: 11] - 11'd12;

        assign preemptable_started[port] = frame_started[2*port];
        assign preemptable_closing[port] = rounds_valid & rounds_j0 & rounds_stream[2*port];
        assign preemptable_remaining[11*port +: 11] = all_taken[2*port] ? 11'd0 : data_bytes - taken_bytes;
        assign express_active[port] = frame_started[2*port+1];
    end
endgenerate

mstx_sched_suspend u_suspend (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .preemptable_started   (preemptable_started),
    .preemptable_closing   (preemptable_closing),
    .preemptable_remaining (preemptable_remaining),
    .express_active        (express_active),
    .pfrag_out             (pfrag_out),
    .pfrag_left            (pfrag_left),
    .suspend_ok            (suspend_ok),
    .resume_ok             (resume_ok)
);

// Express start gating
wire [4:0] express_start_request;
wire [4:0] express_start_allowed = express_start_request & suspend_ok;

// REQUESTS
wire [4:0] express_request;
wire [4:0] preemptable_request;

generate
    for (port = 0; port < 5; port = port + 1) begin : g_port
        assign express_start_request[port] = data_eligible[2*port+1] & first_pending[2*port+1];
        assign express_request[port] = (data_eligible[2*port+1] & ~first_pending[2*port+1]) | express_start_allowed[port] | j0_eligible[2*port+1];
        assign preemptable_request[port] = (data_eligible[2*port] | j0_eligible[2*port]) & ~(express_active[port] & first_pending[2*port]) & resume_ok[port] & ~(abort_ready & rounds_stream[2*port]);
    end
endgenerate

reg  h_busy;  // H op taken, not yet done or aborted
reg  h_done;  // H op done, waiting for hop_req to fall
wire h_request = hop_req & ~h_busy & ~h_done;

// CHOICE
wire [3:0] express_grant;
wire [4:0] preemptable_grant;

wire [3:0] express_taken_onehot = {select_stream[9], select_stream[7], select_stream[5], select_stream[3]};
wire [4:0] preemptable_taken_onehot = {select_stream[8], select_stream[6], select_stream[4], select_stream[2], select_stream[0]};

mstx_sched_arbiter #(.WIDTH(4), .BURST(4)) u_express_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (express_request[4:1]),
    .taken        (accept & (|express_taken_onehot)),
    .taken_onehot (express_taken_onehot),
    .grant        (express_grant)
);

mstx_sched_arbiter #(.WIDTH(5), .BURST(4)) u_preemptable_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (preemptable_request),
    .taken        (accept & (|preemptable_taken_onehot)),
    .taken_onehot (preemptable_taken_onehot),
    .grant        (preemptable_grant)
);

wire       choose_backbone = express_request[0];
wire       choose_express = ~choose_backbone & (|express_request[4:1]);
wire       choose_h = ~choose_backbone & ~choose_express & h_request;
wire       choose_preemptable = ~choose_backbone & ~choose_express & ~h_request & (|preemptable_request);
wire       choose_any = choose_backbone | choose_express | choose_h | choose_preemptable;

wire [4:0] express_pick = {express_grant & {4{choose_express}}, choose_backbone};
wire [4:0] preemptable_pick = preemptable_grant & {5{choose_preemptable}};

wire [9:0]  choose_stream;
wire [19:0] choose_entry;

generate
    for (port = 0; port < 5; port = port + 1) begin : g_pick
        assign choose_stream[2*port] = preemptable_pick[port];
        assign choose_stream[2*port+1] = express_pick[port];
    end
    for (stream = 0; stream < 10; stream = stream + 1) begin : g_entry
        assign choose_entry[2*stream] = choose_stream[stream] & ~j0_eligible[stream] & ~issue_pointer[stream];
        assign choose_entry[2*stream+1] = choose_stream[stream] & ~j0_eligible[stream] & issue_pointer[stream];
    end
endgenerate

wire choose_j0 = |(choose_stream & j0_eligible);

// The choice is registered. It stays correct in the next cycle because only a taken or aborted op
// can make a chosen op stale, and the cycle after either is left empty.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        select_valid <= 1'b0;
        select_stream <= 10'd0;
        select_entry <= 20'd0;
        select_j0 <= 1'b0;
        select_h <= 1'b0;
    end
    else begin
        select_valid <= choose_any & ~accept & ~undo_valid;
        select_stream <= choose_stream;
        select_entry <= choose_entry;
        select_j0 <= choose_j0;
        select_h <= choose_h;
    end
end

// Rounds stage as seen from here
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rounds_valid <= 1'b0;
        rounds_stream <= 10'd0;
        rounds_j0 <= 1'b0;
        rounds_h <= 1'b0;
        rounds_express <= 1'b0;
    end
    else if (accept) begin
        rounds_valid <= 1'b1;
        rounds_stream <= select_stream;
        rounds_j0 <= select_j0;
        rounds_h <= select_h;
        rounds_express <= |(select_stream & EXPRESS_STREAMS);
    end
    else if (op_ready || op_abort) begin
        rounds_valid <= 1'b0;
    end
end

// H op
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        h_busy <= 1'b0;
        h_done <= 1'b0;
        hop_taken <= 1'b0;
    end
    else begin
        hop_taken <= done_valid & (done_kind == KIND_H);
        if (accept && select_h)
            h_busy <= 1'b1;
        else if ((undo_valid && undo_h) || (done_valid && (done_kind == KIND_H)))
            h_busy <= 1'b0;
        if (done_valid && (done_kind == KIND_H))
            h_done <= 1'b1;
        else if (!hop_req)
            h_done <= 1'b0;
    end
end

// OP FIELDS
reg [127:0] chosen_data;
reg [4:0]   chosen_bytes;
reg         chosen_last;
reg [3:0]   chosen_sa;
reg [95:0]  chosen_iv;
reg [127:0] chosen_aad;
reg [10:0]  chosen_len;
reg [6:0]   chosen_block;
reg [3:0]   chosen_stream;

always @(*) begin
    chosen_data = 128'd0;
    chosen_bytes = 5'd0;
    chosen_last = 1'b0;
    for (entry = 0; entry < 20; entry = entry + 1) begin
        chosen_data = chosen_data | (entry_data[128*entry +: 128] & {128{select_entry[entry]}});
        chosen_bytes = chosen_bytes | (entry_bytes[5*entry +: 5] & {5{select_entry[entry]}});
        chosen_last = chosen_last | (entry_last[entry] & select_entry[entry]);
    end
end

always @(*) begin
    chosen_sa = 4'd0;
    chosen_iv = 96'd0;
    chosen_aad = 128'd0;
    chosen_len = 11'd0;
    chosen_block = 7'd0;
    chosen_stream = 4'd0;
    for (slot = 0; slot < 10; slot = slot + 1) begin
        chosen_sa = chosen_sa | (stream_sa[4*slot +: 4] & {4{select_stream[slot]}});
        chosen_iv = chosen_iv | (stream_iv[96*slot +: 96] & {96{select_stream[slot]}});
        chosen_aad = chosen_aad | (stream_aad[128*slot +: 128] & {128{select_stream[slot]}});
        chosen_len = chosen_len | (stream_len[11*slot +: 11] & {11{select_stream[slot]}});
        chosen_block = chosen_block | (stream_block[7*slot +: 7] & {7{select_stream[slot]}});
        chosen_stream = chosen_stream | (slot[3:0] & {4{select_stream[slot]}});
    end
end

wire select_data = ~select_j0 & ~select_h;

assign op_valid = select_valid;
assign op_kind = {select_h, select_j0};
assign op_stream = chosen_stream;
assign op_sa = select_h ? hop_sa : chosen_sa;
assign op_express = |(select_stream & EXPRESS_STREAMS);
assign op_iv = chosen_iv;
assign op_ctr = select_data ? {25'd0, chosen_block} + 32'd2 : {31'd0, select_j0};
assign op_data = chosen_data;
assign op_bytes = chosen_bytes;
assign op_first = select_data & (chosen_block == 7'd0);
assign op_last = chosen_last;
assign op_aad = chosen_aad;
assign op_len = chosen_len;

// HEADER RELEASE
// Express frames are released when the lane takes their first DATA op, preemptable frames only
// when it is done, because until then it can still be aborted.
wire       done_first_data = done_valid & (done_kind == KIND_DATA) & done_first;
wire [9:0] release_now;

generate
    for (port = 0; port < 5; port = port + 1) begin : g_release
        assign release_now[2*port+1] = accept & select_stream[2*port+1] & ~select_j0 & first_pending[2*port+1];
        assign release_now[2*port] = done_first_data & (done_stream == 2 * port);
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        frame_start <= 10'd0;
    else
        frame_start <= release_now;
end

// PREEMPTION EVENTS
// A preemptable frame counts once per interruption by its own port's express frame, whether it
// loses an op in rounds to that frame, is left for it, or both. An abort for another port's express
// frame is not counted.
reg  [4:0] suspended;
wire [4:0] preemptable_left;
wire [4:0] preemptable_resumed;

generate
    for (port = 0; port < 5; port = port + 1) begin : g_preempt
        assign preemptable_left[port] = (undo_valid & undo_stream[2*port] & undo_express_port[port]) | (release_now[2*port+1] & frame_started[2*port]);
        assign preemptable_resumed[port] = accept & select_stream[2*port];
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        suspended <= 5'd0;
        preempt <= 5'd0;
    end
    else begin
        suspended <= (suspended & ~preemptable_resumed) | preemptable_left;
        preempt <= preemptable_left & ~suspended;
    end
end

endmodule
