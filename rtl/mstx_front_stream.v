// Packer, frame state and admission of one queue manager stream.
module mstx_front_stream #(
  parameter LIMIT = 44                   // FIFO words this stream may hold reserved
) (
  input             clk,
  input             rst_n,

  // beat in the input register
  input             hit,                 // it moved and belongs to this stream
  input      [10:0] len,
  input      [63:0] data,                // bytes beyond the frame already zero

  // frame events
  input             drop_now,            // PN refused for this stream's frame
  input             frame_done,
  input             word_read,

  // block queue
  input             blk_space,
  input             blk_busy,            // block register holds one of ours
  input             tail_grant,

  // header buffer of this stream's class
  input             header_free,
  input             sof_offered,         // some stream may take a sof beat now

  output reg        ready,
  output reg        sof_ready,
  output            idle,
  output            first,
  output            last,
  output     [1:0]  phase,
  output     [3:0]  final_index,
  output            push,
  output     [95:0] assembly,
  output            tail_request
);

  // Phase names the next beat of the frame. Block k is made of the low half of
  // beat 2k+1, all of beat 2k+2 and the high half of beat 2k+3.
  localparam NEXT_BEAT1 = 2'd0;
  localparam NEXT_BEAT2 = 2'd1;
  localparam NEXT_ODD   = 2'd2;
  localparam NEXT_EVEN  = 2'd3;

  reg        open;                       // sof taken, ICV not yet written
  reg  [7:0] left;                       // beats still to come
  reg  [1:0] phase_q;
  reg        drop;
  reg  [3:0] final_q;                    // last byte index of the final block
  reg  [7:0] reserved;
  reg        tail;
  reg        tail_room;                  // queue had room for the tail last cycle
  reg [95:0] assembly_q;

  // BEAT DECODE
  wire       sof      = hit & ~open;
  wire       beat     = hit & open;
  wire       is_last  = (left == 8'd1);
  wire       dropping = drop | drop_now;
  wire       pushy    = (phase_q == NEXT_ODD) | is_last;
  wire       two_push = (final_q[3:2] == 2'b00);
  wire       excess   = final_q[2];
  wire [10:0] last_offset = len - 11'd1;

  reg  [1:0] phase_next;

  always @* begin
    case (phase_q)
      NEXT_BEAT1: phase_next = NEXT_BEAT2;
      NEXT_BEAT2: phase_next = NEXT_ODD;
      NEXT_ODD:   phase_next = NEXT_EVEN;
      default:    phase_next = NEXT_ODD;
    endcase
  end

  assign idle         = ~open;
  assign first        = open & (phase_q == NEXT_BEAT1);
  assign last         = is_last;
  assign phase        = phase_q;
  assign final_index  = final_q;
  // The PN answer comes before beat 3, the first beat to complete a block, so
  // the registered drop flag is enough to hold back the blocks of a refused frame.
  assign push         = beat & pushy & ~drop;
  assign assembly     = assembly_q;
  assign tail_request = tail & tail_room;

  // FRAME STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open    <= 1'b0;
      left    <= 8'd0;
      phase_q <= NEXT_BEAT1;
      drop    <= 1'b0;
      final_q <= 4'd0;
      tail      <= 1'b0;
      tail_room <= 1'b0;
    end else begin
      if (sof) begin
        open    <= 1'b1;
        left    <= last_offset[10:3];
        phase_q <= NEXT_BEAT1;
        drop    <= 1'b0;
        final_q <= len[3:0] + 4'd3;
      end else if (beat) begin
        left    <= left - 8'd1;
        phase_q <= phase_next;
        if (is_last & dropping)
          open <= 1'b0;
      end else if (frame_done) begin
        open <= 1'b0;
      end
      if (drop_now)
        drop <= 1'b1;
      if (push & is_last & (phase_q == NEXT_ODD) & two_push)
        tail <= 1'b1;
      else if (tail_grant)
        tail <= 1'b0;
      tail_room <= tail & ~tail_grant & blk_space & ~blk_busy;
    end
  end

  // PACKER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_q <= 96'd0;
    end else if (beat) begin
      if (phase_q[0])
        assembly_q[63:0] <= data;
      else
        assembly_q[95:64] <= data[31:0];
    end
  end

  // FIFO CREDIT
  // A beat costs two words and a sof nine more. The last beat returns the word
  // that a frame of 1 to 4 bytes past a multiple of 8 does not use. A refused
  // PN returns the 11 words of the sof. It comes two cycles after the sof is
  // decoded, which is no later than beat 1 since a stream is never ready in
  // the cycle after it was offered a sof, and that beat is charged nothing.
  reg  [3:0] charge;
  wire [3:0] refund = drop_now ? 4'd11 : 4'd0;

  always @* begin
    if (sof)
      charge = 4'd11;
    else if (beat & ~dropping & is_last & excess)
      charge = 4'd1;
    else if (beat & ~dropping)
      charge = 4'd2;
    else
      charge = 4'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reserved <= 8'd0;
    else
      reserved <= reserved + {4'd0, charge} - {7'd0, word_read} - {4'd0, refund};
  end

  // ADMISSION
  // Moves are seen one cycle late, so the beat offered while ready is high is
  // taken as moved (case A) and as not moved (case B), and ready must suit both.
  // Without room for two blocks known, a beat that completes a block is let in
  // only when no other block of this stream is on its way to the block queue.
  wire       idle_after = ~open & ~hit;
  wire       drop_after = drop & ~sof;
  reg  [1:0] phase_after;
  reg        left0_after;
  reg        left1_after;
  reg        left2_after;

  always @* begin
    if (sof) begin
      phase_after = NEXT_BEAT1;
      left0_after = 1'b0;
      left1_after = 1'b0;
      left2_after = 1'b0;
    end else if (beat) begin
      phase_after = phase_next;
      left0_after = (left == 8'd1);
      left1_after = (left == 8'd2);
      left2_after = (left == 8'd3);
    end else begin
      phase_after = phase_q;
      left0_after = (left == 8'd0);
      left1_after = (left == 8'd1);
      left2_after = (left == 8'd2);
    end
  end

  wire       pushy_next   = (phase_after == NEXT_ODD) | left1_after;
  wire       pushy_second = phase_after[0] | left2_after;
  wire       block_room   = blk_space & ~blk_busy & ~push;

  // A sof beat is offered to every idle stream in every other cycle, since one
  // taken now is seen only in the next cycle. Case A therefore never starts
  // from an idle stream.
  wire       case_b = idle_after ? (header_free & ~sof_offered)
                                 : (~left0_after & (drop_after | ~pushy_next | block_room));
  wire       case_a = ~left0_after & ~left1_after &
                      (drop_after | ~pushy_second | (block_room & ~pushy_next));

  // A sof is let in only with room for its 11 words and the 4 looked ahead while
  // ready is high, so ready stays high from the cycle after the sof is seen until
  // beat 1 moves. The class's header buffer waits for beat 1 and must never wait
  // on this port's MAC channel.
  reg  [3:0] ahead;

  always @* begin
    if (idle_after)
      ahead = 4'd15;
    else if (drop_after)
      ahead = 4'd0;
    else if (ready)
      ahead = 4'd4;
    else
      ahead = 4'd2;
  end

  wire [3:0] taken     = sof ? 4'd11 : {2'd0, beat, 1'b0};
  wire [8:0] need      = {1'b0, reserved} + {5'd0, taken} + {5'd0, ahead};
  wire       credit_ok = (need <= LIMIT);
  wire       admit     = case_b & (~ready | case_a) & credit_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready     <= 1'b0;
      sof_ready <= 1'b0;
    end else begin
      ready     <= admit;
      sof_ready <= admit & idle_after;
    end
  end

endmodule
