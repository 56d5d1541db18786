// FIFO controller of one output port with its write buffer, SRAM port and two MAC channels.
module mstx_out_fifo #(
  parameter PORT = 0
) (
  input          clk,
  input          rst_n,

  // header words
  input          hdr_valid,
  output         hdr_ready,
  input  [3:0]   hdr_stream,
  input  [31:0]  hdr_data,
  input          hdr_first,

  // ciphertext blocks
  input          ct_valid,
  output         ct_ready,
  input  [3:0]   ct_stream,
  input  [127:0] ct_data,
  input  [4:0]   ct_bytes,

  // ICV
  input          icv_valid,
  output         icv_ready,
  input  [3:0]   icv_stream,
  input  [127:0] icv_data,

  // release, credits, completion and fragment counts
  input  [1:0]   frame_start,
  output [1:0]   word_read,
  output [1:0]   frame_done,
  output [10:0]  pfrag_out,
  output [10:0]  pfrag_left,

  // FIFO macro
  output         fifo_men,
  output         fifo_wen,
  output [7:0]   fifo_addr,
  output [31:0]  fifo_din,
  output [31:0]  fifo_bm,
  input  [31:0]  fifo_dout,

  // MAC channels, bit 0 preemptable, bit 1 express
  output [1:0]   mac_valid,
  input  [1:0]   mac_ready,
  output [31:0]  mac_data,
  output [1:0]   mac_last,
  output [1:0]   mac_keep
);

  localparam [2:0] PORT_ID = PORT;

  localparam [1:0] KIND_CIPHER = 2'd1;
  localparam [1:0] KIND_ICV    = 2'd2;

  // Express region is words 0..95, preemptable region 96..255.
  localparam [7:0] EXPRESS_START     = 8'd0;
  localparam [7:0] PREEMPTABLE_START = 8'd96;

  // A frame has at least 23 words after its descriptor (60 bytes plus 32).
  localparam [8:0] MIN_FRAME_WORDS   = 9'd23;
  localparam [7:0] PORT0_START_WORDS = 8'd96;

  // address step inside a circular region
  function [7:0] region_step;
    input       express;
    input [7:0] address;
    input [3:0] step;
    reg   [8:0] sum;
    begin
      sum = {1'b0, address} + {5'd0, step};
      if (express)
        region_step = (sum >= 9'd96) ? (sum[7:0] - 8'd96) : sum[7:0];
      else
        region_step = sum[8] ? (sum[7:0] + 8'd96) : sum[7:0];
    end
  endfunction

  genvar index;

  // PORT ACTIVITY
  // Registers that load in every cycle do so only while the port is active, so that synthesis puts them
  // behind one clock gate on the root clock. A register with an enable of its own keeps that enable
  // alone, since an idle port has no take, write, read, tag or beat that could assert it.
  reg  busy;

  wire hdr_here = hdr_valid & (hdr_stream[3:1] == PORT_ID);
  wire ct_here  = ct_valid & (ct_stream[3:1] == PORT_ID);
  wire icv_here = icv_valid & (icv_stream[3:1] == PORT_ID);
  wire active   = busy | hdr_here | ct_here | icv_here | (|frame_start);

  // WRITE BUFFERS
  // One buffer for each stream of the port, so that an express block never waits behind a
  // preemptable one. An ICV is kept as it came and shifted to its byte offset on the way to the
  // macro, with the three bytes shifted out of the previous word held in the carry.
  reg  [15:0]  write_pointer;             // next block, ICV or frame address per stream
  reg  [3:0]   icv_offset;                // ICV byte offset in its first word per stream
  reg  [1:0]   frame_open;
  reg  [7:0]   header_pointer;

  wire [1:0]   buffer_free;
  wire [1:0]   icv_into_of;
  wire [1:0]   write_grant_of;            // the buffer whose word goes to the macro
  wire [15:0]  buffer_address_of;
  wire [63:0]  word_data_of;
  wire [7:0]   word_mask_of;
  wire [1:0]   commit_counts_of;          // the word completes frame data (not a partial last word)
  wire [1:0]   commit_end_of;             // the word is the frame's last
  wire [15:0]  frame_next_of;
  wire [1:0]   frame_advance_of;
  wire [1:0]   cipher_taken_of;
  wire [3:0]   buffer_offset_of;

  assign ct_ready  = (ct_stream[3:1] == PORT_ID) & buffer_free[ct_stream[0]] & frame_open[ct_stream[0]];
  wire ct_take     = ct_valid & ct_ready;
  assign icv_ready = (icv_stream[3:1] == PORT_ID) & buffer_free[icv_stream[0]] & !(ct_take & (ct_stream[0] == icv_stream[0]));

  // Header words skip the buffers and go to the macro in the cycle they are taken. An express header
  // word goes ahead of every other access, though not twice in a row while a read waits, so that it
  // is in the FIFO before the lane has the frame's first block. A preemptable header word gives way
  // only to the express buffer, to a waiting express read after one header word and to a waiting
  // preemptable read after two in a row. It must not wait for free slots, because the front end holds
  // an express header of its port until the preemptable header is complete. A preemptable read then
  // waits at most two cycles, which its channel queue covers at the backbone's line rate.
  reg          express_turn;              // no header word in the last cycle, or no read waits
  reg          header_last;               // a header word in the last cycle
  reg          preempt_slot;              // no express read waits after a header word, nor a read after two
  reg          write_turn;                // a read in the last cycle, or no read waits
  reg  [1:0]   read_request;
  wire         read_any;
  wire         write_request;
  wire         preempt_turn = preempt_slot & buffer_free[1];
  wire         header_turn = hdr_stream[0] ? express_turn : preempt_turn;
  assign hdr_ready = (hdr_stream[3:1] == PORT_ID) & header_turn;
  wire hdr_take    = hdr_valid & hdr_ready;

  wire [7:0]   header_base = hdr_stream[0] ? write_pointer[15:8] : write_pointer[7:0];
  wire [7:0]   hdr_address = hdr_first ? header_base : header_pointer;
  wire [4:0]   ct_rounded = ct_bytes + 5'd3;

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_buffer
      wire         express = (index == 1);
      reg  [2:0]   count;                   // words left to write
      reg          empty;                   // count is zero
      reg  [7:0]   address;
      reg  [127:0] data;                    // next word on top
      reg  [23:0]  carry;
      reg  [1:0]   offset;                  // ICV byte offset, or bytes in a block's last word
      reg          first;
      reg  [1:0]   kind;
      reg          fresh;

      // takes decoded from the full stream number
      wire         ct_into = ct_valid & (ct_stream == {PORT_ID, express}) & buffer_free[index] & frame_open[index];
      wire         icv_into = icv_valid & (icv_stream == {PORT_ID, express}) & buffer_free[index] & !ct_into;
      wire         grant = write_grant_of[index];
      wire [7:0]   take_address = write_pointer[8*index+7:8*index];
      wire [1:0]   take_offset = icv_offset[2*index+1:2*index];
      wire [2:0]   icv_words = (take_offset == 2'd0) ? 3'd4 : 3'd5;

      // The pointers advance in the cycle after the take, from the buffer registers, to keep
      // the adders off the handshake inputs. The buffer is busy in that cycle, so no take can
      // see a stale pointer.
      wire [2:0]   block_step = count - {2'd0, offset != 2'd0};
      wire [3:0]   frame_step = {1'b0, (kind == KIND_ICV) ? count : block_step};

      // byte enables of the next word
      wire         last_partial = (count == 3'd1) & (offset != 2'd0);
      wire [3:0]   offset_mask = 4'hf >> offset;
      reg  [3:0]   word_mask;

      always @(*) begin
        if ((kind == KIND_ICV) & first)
          word_mask = offset_mask;
        else if (last_partial)
          word_mask = ~offset_mask;
        else
          word_mask = 4'hf;
      end

      // next word, shifted for an ICV
      wire [1:0]   word_shift = (kind == KIND_ICV) ? offset : 2'd0;
      reg  [31:0]  word_data;

      always @(*) begin
        case (word_shift)
          2'd1:    word_data = {carry[7:0], data[127:104]};
          2'd2:    word_data = {carry[15:0], data[127:112]};
          2'd3:    word_data = {carry[23:0], data[127:120]};
          default: word_data = data[127:96];
        endcase
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 3'd0;
          empty <= 1'b1;
          address <= 8'd0;
          data <= 128'd0;
          carry <= 24'd0;
          offset <= 2'd0;
          first <= 1'b0;
          kind <= KIND_CIPHER;
        end else if (ct_into) begin
          count <= ct_rounded[4:2];
          empty <= (ct_rounded[4:2] == 3'd0);
          address <= take_address;
          data <= ct_data;
          offset <= ct_bytes[1:0];
          first <= 1'b1;
          kind <= KIND_CIPHER;
        end else if (icv_into) begin
          count <= icv_words;
          empty <= 1'b0;
          address <= take_address;
          data <= icv_data;
          offset <= take_offset;
          first <= 1'b1;
          kind <= KIND_ICV;
        end else if (grant) begin
          count <= count - 3'd1;
          empty <= (count == 3'd1);
          address <= region_step(express, address, 4'd1);
          data <= {data[95:0], 32'd0};
          carry <= data[119:96];
          first <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          fresh <= 1'b0;
        else if (active)
          fresh <= ct_into | icv_into;
      end

      assign buffer_free[index] = empty;
      assign icv_into_of[index] = icv_into;
      assign buffer_address_of[8*index+7:8*index] = address;
      assign word_data_of[32*index+31:32*index] = word_data;
      assign word_mask_of[4*index+3:4*index] = word_mask;
      assign commit_counts_of[index] = (kind == KIND_ICV) | ((kind == KIND_CIPHER) & !last_partial);
      assign commit_end_of[index] = (kind == KIND_ICV) & (count == 3'd1);
      assign frame_next_of[8*index+7:8*index] = region_step(express, address, frame_step);
      assign frame_advance_of[index] = fresh;
      assign cipher_taken_of[index] = (kind == KIND_CIPHER);
      assign buffer_offset_of[2*index+1:2*index] = offset;
    end
  endgenerate

  // SRAM PORT ARBITRATION
  // A buffer write wins over a waiting read only right after a read, so that reads and writes
  // alternate under load and a lone channel keeps its one read every other cycle. The express
  // buffer writes first.
  wire [15:0]  read_pointer;
  wire [1:0]   read_request_next;
  wire [1:0]   header_request;            // next request with a header word taken
  wire [1:0]   request_without_header;    // next request with no header word taken

  assign write_request = !(&buffer_free);
  wire write_select  = !buffer_free[1];
  assign read_any    = |read_request;
  // The express channel reads first: while it has words to send the MAC merge sublayer is not
  // taking preemptable beats of this port.
  wire read_channel  = read_request[1];
  // The grants are written out from the same terms as hdr_take instead of from it, which keeps the
  // write and read enables short.
  wire express_here  = hdr_valid & (hdr_stream == {PORT_ID, 1'b1});
  wire preempt_here  = hdr_valid & (hdr_stream == {PORT_ID, 1'b0});
  wire header_wins   = (express_here & express_turn) | (preempt_here & preempt_turn);
  wire write_ready   = write_request & write_turn;
  wire write_grant   = write_ready & !header_wins;
  wire read_grant    = read_any & !write_ready & !header_wins;
  wire [7:0] read_address = read_channel ? read_pointer[15:8] : read_pointer[7:0];
  assign write_grant_of = {write_grant & write_select, write_grant & !write_select};

  wire [7:0]  write_address = write_select ? buffer_address_of[15:8] : buffer_address_of[7:0];
  wire [31:0] write_data = write_select ? word_data_of[63:32] : word_data_of[31:0];
  wire [3:0]  write_mask = write_select ? word_mask_of[7:4] : word_mask_of[3:0];

  assign fifo_men  = hdr_take | write_request | read_any;
  assign fifo_wen  = hdr_take | write_grant;
  assign fifo_addr = hdr_take ? hdr_address : (write_grant ? write_address : read_address);
  assign fifo_din  = hdr_take ? hdr_data : write_data;
  assign fifo_bm   = hdr_take ? 32'hffffffff : {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

  // The turns are registered from the next cycle's read requests, with the header take selecting the case.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      express_turn <= 1'b1;
      header_last <= 1'b0;
      preempt_slot <= 1'b1;
      write_turn <= 1'b1;
    end else if (active) begin
      express_turn <= !(hdr_take & (|header_request));
      header_last <= hdr_take;
      preempt_slot <= !(hdr_take & (header_request[1] | (header_last & header_request[0])));
      write_turn <= hdr_take ? !(|header_request) : (!(|request_without_header) | (read_any & !write_ready));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      header_pointer <= 8'd0;
    else if (hdr_take)
      header_pointer <= region_step(hdr_stream[0], hdr_address, 4'd1);
  end

  // WRITTEN FRONTIER PER STREAM
  // Header words and ciphertext words of a frame can be written in either order, so the
  // frontier counts header words until all eight are in and only then the data words.
  reg  [15:0] frame_base;                 // written count at each stream's descriptor word
  reg  [7:0]  header_words;
  reg  [15:0] data_words;
  reg  [15:0] written;                    // contiguous written words per stream, modulo 256
  reg  [1:0]  frame_complete;
  reg  [1:0]  frame_done_q;
  wire [1:0]  frame_opening;
  wire [15:0] written_open_of;            // frontier candidates
  wire [15:0] written_header_of;
  wire [15:0] written_data_of;

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_write
      wire       express = (index == 1);
      wire       opening = hdr_take & hdr_first & (hdr_stream[0] == express);
      wire       icv = icv_into_of[index];
      wire       commit = write_grant_of[index];
      wire       commit_counts = commit_counts_of[index];
      wire       commit_end = commit_end_of[index];
      wire       header_commit = hdr_take & !hdr_first & (hdr_stream[0] == express);
      wire [3:0] header_now = header_words[4*index+3:4*index];
      wire [3:0] header_more = header_now + 4'd1;
      wire [7:0] data_now = data_words[8*index+7:8*index];
      wire [7:0] data_more = data_now + {7'd0, commit_counts};

      // The frontier after a commit is prepared from the current counts, so the grant only
      // selects it for the register and for the read request.
      wire [7:0] front_header = header_more[3] ? (8'd8 + data_now) : {4'd0, header_more};
      wire [7:0] front_data = header_now[3] ? (8'd8 + data_more) : {4'd0, header_now};
      wire [7:0] written_header = frame_base[8*index+7:8*index] + front_header;
      wire [7:0] written_data = frame_base[8*index+7:8*index] + front_data;

      wire [7:0] written_now = written[8*index+7:8*index];
      wire [7:0] written_open = written_now + 8'd1;

      assign frame_opening[index] = opening;
      assign written_open_of[8*index+7:8*index] = written_open;
      assign written_header_of[8*index+7:8*index] = written_header;
      assign written_data_of[8*index+7:8*index] = written_data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer[8*index+7:8*index] <= express ? EXPRESS_START : PREEMPTABLE_START;
          icv_offset[2*index+1:2*index] <= 2'd0;
          frame_open[index] <= 1'b0;
        end else begin
          if (opening)
            write_pointer[8*index+7:8*index] <= region_step(express, header_base, 4'd8);
          else if (frame_advance_of[index])
            write_pointer[8*index+7:8*index] <= frame_next_of[8*index+7:8*index];
          if (frame_advance_of[index] & cipher_taken_of[index])
            icv_offset[2*index+1:2*index] <= buffer_offset_of[2*index+1:2*index];
          if (opening)
            frame_open[index] <= 1'b1;
          else if (icv)
            frame_open[index] <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          frame_base[8*index+7:8*index] <= 8'd0;
          header_words[4*index+3:4*index] <= 4'd0;
          data_words[8*index+7:8*index] <= 8'd0;
          written[8*index+7:8*index] <= 8'd0;
          frame_complete[index] <= 1'b1;
          frame_done_q[index] <= 1'b0;
        end else begin
          // the descriptor word is written in the cycle the frame opens
          if (opening) begin
            frame_base[8*index+7:8*index] <= written_now;
            header_words[4*index+3:4*index] <= 4'd1;
            data_words[8*index+7:8*index] <= 8'd0;
            written[8*index+7:8*index] <= written_open;
          end else if (header_commit) begin
            header_words[4*index+3:4*index] <= header_more;
            written[8*index+7:8*index] <= written_header;
          end else if (commit) begin
            data_words[8*index+7:8*index] <= data_more;
            written[8*index+7:8*index] <= written_data;
          end
          if (active)
            frame_done_q[index] <= commit & commit_end;
          if (opening)
            frame_complete[index] <= 1'b0;
          else if (commit & commit_end)
            frame_complete[index] <= 1'b1;
        end
      end
    end
  endgenerate

  assign frame_done = frame_done_q;

  // READ REGISTER
  // The macro output is captured every cycle with no logic in front. The tag stages tell
  // whose word it is.
  reg  [31:0] read_data;
  reg         tag1_valid;
  reg         tag1_channel;
  reg         tag1_descriptor;
  reg         tag1_last;
  reg  [1:0]  tag1_bytes;
  reg         tag1_track;
  reg         tag2_valid;
  reg         tag2_channel;
  reg         tag2_descriptor;
  reg         tag2_last;
  reg  [1:0]  tag2_bytes;
  reg         tag2_track;

  wire [1:0]  at_frame_start;
  wire [1:0]  last_word;
  wire [3:0]  last_bytes;
  wire [1:0]  reading_current;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else if (active)
      read_data <= fifo_dout;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_channel <= 1'b0;
      tag1_descriptor <= 1'b0;
      tag1_last <= 1'b0;
      tag1_bytes <= 2'd0;
      tag1_track <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_channel <= 1'b0;
      tag2_descriptor <= 1'b0;
      tag2_last <= 1'b0;
      tag2_bytes <= 2'd0;
      tag2_track <= 1'b0;
    end else if (active) begin
      tag1_valid <= read_grant;
      tag1_channel <= read_channel;
      tag1_descriptor <= at_frame_start[read_channel];
      tag1_last <= last_word[read_channel];
      tag1_bytes <= read_channel ? last_bytes[3:2] : last_bytes[1:0];
      tag1_track <= reading_current[read_channel] & !at_frame_start[read_channel] & !frame_opening[read_channel];
      tag2_valid <= tag1_valid;
      tag2_channel <= tag1_channel;
      tag2_descriptor <= tag1_descriptor;
      tag2_last <= tag1_last;
      tag2_bytes <= tag1_bytes;
      tag2_track <= tag1_track & !frame_opening[tag1_channel];
    end
  end

  // READ SIDE AND MAC CHANNELS
  reg  [1:0]  word_read_q;
  reg  [1:0]  output_valid;
  reg  [31:0] output_data;
  reg  [1:0]  output_last;
  reg  [1:0]  output_keep;
  reg  [1:0]  output_track;
  wire [1:0]  channel_busy;

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_channel
      wire        express = (index == 1);
      wire [7:0]  base = frame_base[8*index+7:8*index];

      reg  [7:0]  pointer;
      reg  [7:0]  read_count;
      reg  [8:0]  remaining;                // data words of the frame still to read
      reg  [3:0]  released;                 // released frames whose header is unread
      reg         awaiting_release;         // descriptor read, header not yet released
      reg  [1:0]  bytes;                    // bytes in the frame's last word, 0 for four
      reg  [1:0]  reserved;                 // queue entries taken by reads and words
      reg         current;

      // read issue
      wire        issue = read_grant & (read_channel == express);
      wire        issue_data = issue & !at_frame_start[index];
      wire        issue_descriptor = issue & at_frame_start[index];
      wire        issue_header = issue_data & awaiting_release;

      assign read_pointer[8*index+7:8*index] = pointer;
      assign at_frame_start[index] = (remaining == 9'd0);
      assign last_word[index] = (remaining == 9'd1);
      assign last_bytes[2*index+1:2*index] = bytes;
      assign reading_current[index] = current;

      // word count corrected from the descriptor
      wire        descriptor_back = tag2_valid & tag2_descriptor & (tag2_channel == express);
      wire [10:0] length = read_data[10:0];
      wire [10:0] length_excess = length - 11'd57;
      wire [8:0]  extra_words = descriptor_back ? length_excess[10:2] : 9'd0;
      wire [8:0]  remaining_corrected = remaining + extra_words;

      // next state of the counts that the read request depends on
      wire [7:0]  read_count_more = read_count + 8'd1;
      wire [7:0]  read_count_next = issue ? read_count_more : read_count;
      wire [8:0]  remaining_next = issue_descriptor ? MIN_FRAME_WORDS : (issue_data ? (remaining_corrected - 9'd1) : remaining_corrected);
      wire [3:0]  released_next = released + {3'd0, frame_start[index]} - {3'd0, issue_header};
      wire        awaiting_next = issue_descriptor | (awaiting_release & !issue_header);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pointer <= express ? EXPRESS_START : PREEMPTABLE_START;
          read_count <= 8'd0;
          remaining <= 9'd0;
          released <= 4'd0;
          awaiting_release <= 1'b0;
          bytes <= 2'd0;
          current <= 1'b0;
        end else begin
          if (issue) begin
            pointer <= region_step(express, pointer, 4'd1);
            read_count <= read_count_next;
          end
          if (active) begin
            remaining <= remaining_next;
            released <= released_next;
          end
          if (issue_descriptor | issue_header)
            awaiting_release <= awaiting_next;
          if (descriptor_back)
            bytes <= length[1:0];
          if (frame_opening[index])
            current <= 1'b0;
          else if (issue_descriptor)
            current <= (read_count == base);
        end
      end

      // Two-word channel queue. An entry is reserved at the read and freed when its last beat
      // moves to the output register.
      reg  [63:0] queue_data;
      reg  [1:0]  queue_two;
      reg  [1:0]  queue_last;
      reg  [1:0]  queue_keep;
      reg  [1:0]  queue_track;
      reg         queue_head;
      reg  [1:0]  queue_size;
      reg         queue_half;

      wire        arrive = tag2_valid & !tag2_descriptor & (tag2_channel == express);
      wire        arrive_two = !tag2_last | (tag2_bytes == 2'd3) | (tag2_bytes == 2'd0);
      wire        arrive_keep = !tag2_last | !tag2_bytes[0];
      wire        output_free = !output_valid[index] | mac_ready[index];
      wire        tail = queue_head ^ queue_size[0];

      wire [31:0] head_word = queue_head ? queue_data[63:32] : queue_data[31:0];
      wire        head_two = queue_head ? queue_two[1] : queue_two[0];
      wire        head_last = queue_head ? queue_last[1] : queue_last[0];
      wire        head_keep = queue_head ? queue_keep[1] : queue_keep[0];
      wire        head_track = queue_head ? queue_track[1] : queue_track[0];
      wire        head_final = queue_half | !head_two;

      // Next state is prepared for a free output register, so that mac_ready only selects it.
      wire        queue_any = (queue_size != 2'd0);
      wire        load = queue_any | arrive;
      wire        pop = queue_any & head_final;
      wire        bypass_final = !queue_any & arrive & !arrive_two;
      wire [1:0]  size_moved = queue_size + {1'b0, arrive & !bypass_final} - {1'b0, pop};
      wire [1:0]  size_held = queue_size + {1'b0, arrive};
      wire [1:0]  reserved_moved = reserved + {1'b0, issue_data} - {1'b0, pop | bypass_final};
      wire [1:0]  reserved_held = reserved + {1'b0, issue_data};
      wire        half_moved = !pop & (queue_any | (arrive & arrive_two) | queue_half);
      wire [1:0]  reserved_next = output_free ? reserved_moved : reserved_held;

      // next beat
      wire [15:0] beat = queue_any ? (queue_half ? head_word[15:0] : head_word[31:16]) : read_data[31:16];
      wire        beat_final = queue_any ? head_final : !arrive_two;
      wire        beat_last = beat_final & (queue_any ? head_last : tag2_last);
      wire        beat_keep = !beat_final | (queue_any ? head_keep : arrive_keep);
      wire        beat_track = queue_any ? head_track : tag2_track;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_data <= 64'd0;
          queue_two <= 2'd0;
          queue_last <= 2'd0;
          queue_keep <= 2'd0;
          queue_track <= 2'd0;
          queue_head <= 1'b0;
          queue_size <= 2'd0;
          queue_half <= 1'b0;
          reserved <= 2'd0;
        end else begin
          if (arrive & tail) begin
            queue_data[63:32] <= read_data;
            queue_two[1] <= arrive_two;
            queue_last[1] <= tag2_last;
            queue_keep[1] <= arrive_keep;
          end
          if (arrive & !tail) begin
            queue_data[31:0] <= read_data;
            queue_two[0] <= arrive_two;
            queue_last[0] <= tag2_last;
            queue_keep[0] <= arrive_keep;
          end
          if (frame_opening[index])
            queue_track <= 2'd0;
          else if (arrive & tail)
            queue_track[1] <= tag2_track;
          else if (arrive & !tail)
            queue_track[0] <= tag2_track;
          if (output_free & pop)
            queue_head <= !queue_head;
          if (active) begin
            queue_size <= output_free ? size_moved : size_held;
            reserved <= reserved_next;
          end
          if (active & output_free)
            queue_half <= half_moved;
        end
      end

      // output register
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          output_valid[index] <= 1'b0;
          output_data[16*index+15:16*index] <= 16'd0;
          output_last[index] <= 1'b0;
          output_keep[index] <= 1'b0;
          output_track[index] <= 1'b0;
        end else begin
          if (active & output_free) begin
            output_valid[index] <= load;
            output_data[16*index+15:16*index] <= {beat[15:8], beat[7:0] & {8{beat_keep}}};
            output_last[index] <= beat_last;
            output_keep[index] <= beat_keep;
          end
          if (frame_opening[index])
            output_track[index] <= 1'b0;
          else if (active & output_free)
            output_track[index] <= beat_track;
        end
      end

      assign channel_busy[index] = output_valid[index] | (queue_size != 2'd0);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          word_read_q[index] <= 1'b0;
        else if (active)
          word_read_q[index] <= issue;
      end

      // READ REQUEST
      // The request is registered from the next state of the counts it depends on, so that the grants
      // and the enables behind them start at flops. The descriptor word is read as soon as it is
      // written, ahead of the release, so that the header's first word can be read in the cycle after
      // the release arrives.
      // The header take comes late, so the request is prepared from the registers for each way the
      // frontier and the read count can move, and the take only selects it. Without a header word the
      // grants follow from flops. A read is granted only with no header word or buffer write, so the
      // frontier stands still in the read case.
      wire [7:0]  written_now = written[8*index+7:8*index];
      wire [7:0]  written_open = written_open_of[8*index+7:8*index];
      wire [7:0]  written_header = written_header_of[8*index+7:8*index];
      wire [7:0]  written_data = written_data_of[8*index+7:8*index];

      // word available at the next read count
      wire        available_idle = (written_now != read_count);
      wire        available_read = (written_now != read_count_more);
      wire        available_open = (written_open != read_count);
      wire        available_header = (written_header != read_count);
      wire        available_data = (written_data != read_count);

      // frame start, queue room and release, without and with a read
      wire        header_read = !at_frame_start[index] & awaiting_release;
      wire        awaiting_read = at_frame_start[index] | (awaiting_release & !header_read);
      wire [3:0]  released_idle = released + {3'd0, frame_start[index]};
      wire [3:0]  released_read = released_idle - {3'd0, header_read};
      wire [1:0]  reserved_idle = output_free ? (reserved - {1'b0, pop | bypass_final}) : reserved;
      wire [1:0]  reserved_read = reserved_idle + {1'b0, !at_frame_start[index]};
      wire        start_idle = (remaining_corrected == 9'd0);
      wire        start_read = !at_frame_start[index] & (remaining_corrected == 9'd1);
      wire        data_ok_idle = (reserved_idle != 2'd2) & (!awaiting_release | (released_idle != 4'd0));
      wire        data_ok_read = (reserved_read != 2'd2) & (!awaiting_read | (released_read != 4'd0));

      wire        start_ok_idle;
      wire        start_ok_read;
      wire        start_ok_open;
      wire        start_ok_header;
      wire        start_ok_data;

      // Port 0's preemptable channel starts a frame only with 96 of its words written or all of it.
      if ((PORT == 0) && (index == 0)) begin : g_threshold
        wire [7:0] ahead_idle = written_now - read_count;
        wire [7:0] ahead_read = written_now - read_count_more;
        wire [7:0] ahead_open = written_open - read_count;
        wire [7:0] ahead_header = written_header - read_count;
        wire [7:0] ahead_data = written_data - read_count;
        wire       off_base_idle = (read_count != base);
        wire       off_base_read = (read_count_more != base);

        assign start_ok_idle = (ahead_idle >= PORT0_START_WORDS) | off_base_idle | frame_complete[0];
        assign start_ok_read = (ahead_read >= PORT0_START_WORDS) | off_base_read | frame_complete[0];
        assign start_ok_open = (ahead_open >= PORT0_START_WORDS) | (read_count != written_now);
        assign start_ok_header = (ahead_header >= PORT0_START_WORDS) | off_base_idle | frame_complete[0];
        assign start_ok_data = (ahead_data >= PORT0_START_WORDS) | off_base_idle | frame_complete[0] | commit_end_of[0];
      end else begin : g_no_threshold
        assign start_ok_idle = 1'b1;
        assign start_ok_read = 1'b1;
        assign start_ok_open = 1'b1;
        assign start_ok_header = 1'b1;
        assign start_ok_data = 1'b1;
      end

      // requests for each case
      wire        request_idle = available_idle & (start_idle ? start_ok_idle : data_ok_idle);
      wire        request_read = available_read & (start_read ? start_ok_read : data_ok_read);
      wire        request_open = available_open & (start_idle ? start_ok_open : data_ok_idle);
      wire        request_header = available_header & (start_idle ? start_ok_header : data_ok_idle);
      wire        request_data = available_data & (start_idle ? start_ok_data : data_ok_idle);

      // selection by the grants
      wire        request_written = (write_select == express) ? request_data : request_idle;
      wire        request_issued = (read_channel == express) ? request_read : request_idle;

      assign header_request[index] = (hdr_stream[0] == express) ? (hdr_first ? request_open : request_header) : request_idle;
      assign request_without_header[index] = write_ready ? request_written : (read_any ? request_issued : request_idle);
      assign read_request_next[index] = hdr_take ? header_request[index] : request_without_header[index];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          read_request[index] <= 1'b0;
        else if (active)
          read_request[index] <= read_request_next[index];
      end
    end
  endgenerate

  assign word_read = word_read_q;
  assign mac_valid = output_valid;
  assign mac_data  = output_data;
  assign mac_last  = output_last;
  assign mac_keep  = output_keep;

  // FRAGMENT COUNTS
  // Counted one cycle after the beat leaves, and only for beats tagged with the current frame. The bytes
  // out restart at every beat that the express channel takes, one cycle late like the count itself.
  reg         fragment_beat;
  reg         fragment_two;
  reg         express_beat;
  reg  [10:0] fragment_out;
  reg  [10:0] fragment_left;

  wire [10:0] fragment_step = fragment_beat ? (fragment_two ? 11'd2 : 11'd1) : 11'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_beat <= 1'b0;
      fragment_two <= 1'b0;
      express_beat <= 1'b0;
      fragment_out <= 11'd0;
      fragment_left <= 11'd0;
    end else if (active) begin
      fragment_beat <= output_valid[0] & mac_ready[0] & output_track[0] & !frame_opening[0];
      fragment_two <= output_keep[0];
      express_beat <= output_valid[1] & mac_ready[1];
      if (frame_opening[0] | express_beat)
        fragment_out <= 11'd0;
      else
        fragment_out <= fragment_out + fragment_step;
      if (frame_opening[0])
        fragment_left <= hdr_data[10:0] + 11'd32;
      else
        fragment_left <= fragment_left - fragment_step;
    end
  end

  assign pfrag_out  = fragment_out;
  assign pfrag_left = fragment_left;

  // IDLE DETECTION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b1;
    else if (active)
      busy <= hdr_here | ct_here | icv_here | (|frame_start) | write_request | read_any | tag1_valid | tag2_valid | (|channel_busy) | fragment_beat;
  end

endmodule
