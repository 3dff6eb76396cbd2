package usb3_video_ref_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int MAX_STREAMS  = 3;
  localparam int HEADER_BYTES = 12;

  // PAYLOAD HEADER BITS
  localparam int BFH_FID = 0;
  localparam int BFH_EOF = 1;
  localparam int BFH_PTS = 2;
  localparam int BFH_SCR = 3;
  localparam int BFH_ERR = 6;
  localparam int BFH_EOH = 7;

  typedef enum int {ENTRY_LINE, ENTRY_DISCARD, ENTRY_CLOSE, ENTRY_FREED} entry_kind_e;

  class usb3_video_ref_entry;
    entry_kind_e kind;
    int          serial;
    bit          first_of_frame;
    bit          frame_id;
    bit          end_of_frame;
    int          frame_number;                // frames started on the stream, for ERR
    bit          optional;                    // a header-only payload that a disable may have cancelled
    longint      frame_start;                 // core cycle of the frame's first beat
    longint      line_start;                  // core cycle of the line's first beat
    bit          frame_exact;                 // the frame's first line never waited for a bank
    bit          line_exact;                  // nor did this line
    bytes_t      data;
  endclass

  // Lines of one stream, oldest first. Each stream has its own object and methods reach it through a
  // local handle, because an indexed array of queues loses pushes in Verilator 5.046.
  class usb3_video_ref_queue;
    usb3_video_ref_entry items[$];
  endclass

  // Expected payload of one transfer
  class usb3_video_ref_payload;
    int     stream;
    int     serial;
    bytes_t bytes;
    bit     check_error_bit;
    bit     first_of_frame;
    longint frame_start;
    longint line_start;
    bit     frame_exact;
    bit     line_exact;
  endclass

  class usb3_video_ref;

    // CONFIGURATION
    int num_streams;
    bit stream_enable[MAX_STREAMS];
    bit zlp_enable[MAX_STREAMS];
    int payload_bytes[MAX_STREAMS];
    int frame_lines[MAX_STREAMS];

    // FRAME STATE
    bit     frame_id[MAX_STREAMS];
    int     frame_number[MAX_STREAMS];
    int     frame_count[MAX_STREAMS];
    bit     frame_done[MAX_STREAMS];          // counts as having reached S_FRAME lines
    longint frame_start[MAX_STREAMS];
    bit     frame_exact[MAX_STREAMS];
    bit     first_pending[MAX_STREAMS];
    bit     error_pending[MAX_STREAMS];
    int     error_frame[MAX_STREAMS];         // frame of the discard behind error_pending
    bit     error_unknown[MAX_STREAMS];

    // COUNTS
    int rule_discards[MAX_STREAMS];           // length, long frame: counted by the design
    int bank_discards[MAX_STREAMS];           // no bank within the stall limit: counted by the design
    int lost_lines[MAX_STREAMS];              // removed by a reset or a disable: not counted
    int out_of_range_lines;
    int disabled_lines;
    int delivered[MAX_STREAMS];
    int header_only_payloads[MAX_STREAMS];

    usb3_video_ref_queue queue[MAX_STREAMS];

    function new(int streams);
      num_streams = streams;
      for (int s = 0; s < MAX_STREAMS; s++) begin
        queue[s] = new();
        stream_enable[s] = 0;
        zlp_enable[s] = 0;
        payload_bytes[s] = HEADER_BYTES + 4096;
        frame_lines[s] = 0;
        rule_discards[s] = 0;
        bank_discards[s] = 0;
        lost_lines[s] = 0;
        delivered[s] = 0;
        header_only_payloads[s] = 0;
      end
      out_of_range_lines = 0;
      disabled_lines = 0;
      reset_core();
    endfunction

    // A core reset frees every bank, disables every stream and restarts the frame state.
    function void reset_core();
      for (int s = 0; s < MAX_STREAMS; s++) begin
        usb3_video_ref_queue lines;
        lines = queue[s];
        lost_lines[s] += count_lines(s);
        lines.items.delete();
        stream_enable[s] = 0;
        zlp_enable[s] = 0;
        payload_bytes[s] = HEADER_BYTES + 4096;
        frame_lines[s] = 0;
        frame_id[s] = 0;
        frame_number[s] = 0;
        frame_count[s] = 0;
        frame_done[s] = 1;
        frame_start[s] = 0;
        frame_exact[s] = 0;
        first_pending[s] = 0;
        error_pending[s] = 0;
        error_frame[s] = 0;
        error_unknown[s] = 0;
      end
    endfunction

    // Disabling a stream frees its banks without a count and cancels a header-only payload that waits for a
    // bank. A packet already launched still arrives, so each such entry stays as one that may or may not be
    // delivered.
    function void disable_stream(int stream);
      usb3_video_ref_queue lines;
      lines = queue[stream];
      stream_enable[stream] = 0;
      for (int i = 0; i < lines.items.size(); i++)
        if (lines.items[i].kind == ENTRY_LINE) begin
          lines.items[i].kind = ENTRY_FREED;
          lost_lines[stream]++;
        end else if (lines.items[i].kind == ENTRY_CLOSE) begin
          lines.items[i].optional = 1;
        end
      error_unknown[stream] = 1;
    endfunction

    // An enabled stream waits for a start of frame. Clearing the halt changes nothing here, because the
    // stream keeps its complete lines and sends them from sequence number 0.
    function void enable_stream(int stream);
      stream_enable[stream] = 1;
      frame_done[stream] = 1;
    endfunction

    function int count_lines(int stream);
      usb3_video_ref_queue held;
      int lines;
      held = queue[stream];
      lines = 0;
      for (int i = 0; i < held.items.size(); i++)
        if (held.items[i].kind == ENTRY_LINE)
          lines++;
      return lines;
    endfunction

    // FIRST BEAT TAKEN FROM THE PIXEL BUS
    // A start of frame closes a frame that ended early as soon as its first beat is taken, so the header-only
    // payload can reach the host before the new line is complete.
    function void begin_line(int destination, bit start_of_frame);
      int s;
      s = destination;
      if (!start_of_frame || s >= num_streams || !stream_enable[s])
        return;
      if (!frame_done[s] && frame_count[s] < frame_lines[s]) begin
        push_marker(s, ENTRY_CLOSE, -1);
        frame_count[s] = frame_lines[s];
      end
    endfunction

    // LINE TAKEN FROM THE PIXEL BUS
    function void take_line(int destination, bit start_of_frame, bytes_t data, int serial, longint line_start,
                            bit waited);
      usb3_video_ref_entry entry;
      usb3_video_ref_queue held;
      int s;

      if (destination >= num_streams) begin
        out_of_range_lines++;
        return;
      end
      s = destination;
      if (!stream_enable[s]) begin
        disabled_lines++;
        return;
      end

      // Start of frame
      if (start_of_frame) begin
        frame_id[s] = !frame_id[s];
        frame_number[s]++;
        frame_count[s] = 0;
        frame_done[s] = 0;
        frame_start[s] = line_start;
        frame_exact[s] = !waited;
        first_pending[s] = 1;
      end

      // Long frame, or no start of frame yet: counted, no ERR
      if (frame_done[s] || frame_count[s] >= frame_lines[s]) begin
        rule_discards[s]++;
        return;
      end
      frame_count[s]++;

      // Length other than the programmed one. The frame's last line is replaced by a header-only payload.
      if (data.size() != payload_bytes[s] - HEADER_BYTES) begin
        rule_discards[s]++;
        push_marker(s, frame_count[s] == frame_lines[s] ? ENTRY_CLOSE : ENTRY_DISCARD, serial);
        return;
      end

      entry = new();
      entry.kind = ENTRY_LINE;
      entry.serial = serial;
      entry.first_of_frame = first_pending[s];
      entry.frame_id = frame_id[s];
      entry.end_of_frame = frame_count[s] == frame_lines[s];
      entry.frame_number = frame_number[s];
      entry.frame_start = frame_start[s];
      entry.line_start = line_start;
      entry.frame_exact = frame_exact[s];
      entry.line_exact = !waited;
      entry.data = data;
      held = queue[s];
      held.items.push_back(entry);
      first_pending[s] = 0;
    endfunction

    function void push_marker(int stream, entry_kind_e kind, int serial);
      usb3_video_ref_entry entry;
      usb3_video_ref_queue held;
      entry = new();
      entry.kind = kind;
      entry.serial = serial;
      entry.frame_id = frame_id[stream];
      entry.frame_number = frame_number[stream];
      entry.end_of_frame = kind == ENTRY_CLOSE;
      entry.frame_start = frame_start[stream];
      entry.frame_exact = frame_exact[stream];
      held = queue[stream];
      held.items.push_back(entry);
    endfunction

    // TRANSFER SEEN BY THE HOST
    // Lines ahead of the delivered one were discarded for want of a bank, which only the tests that starve
    // a stream allow. A discard marks its own frame, so ERR goes only to a payload of that frame.
    function void note_error(int stream, int frame);
      error_pending[stream] = 1;
      error_frame[stream] = frame;
    endfunction

    function bit take_error(int stream, int frame);
      bit error_bit;
      error_bit = error_pending[stream] && error_frame[stream] == frame;
      error_pending[stream] = 0;
      return error_bit;
    endfunction

    function bit deliver(int stream, int serial, bit allow_bank_discard, output usb3_video_ref_payload expected,
                         output string reason);
      usb3_video_ref_entry entry;
      usb3_video_ref_queue held;
      bit found;
      bit error_bit;

      expected = null;
      held = queue[stream];
      found = 0;
      for (int i = 0; i < held.items.size(); i++)
        if ((held.items[i].kind == ENTRY_LINE || held.items[i].kind == ENTRY_FREED) && held.items[i].serial == serial)
          found = 1;
      if (!found) begin
        reason = $sformatf("stream %0d delivered line %0d, which the model does not hold", stream, serial);
        return 0;
      end

      while (1) begin
        entry = held.items.pop_front();
        if ((entry.kind == ENTRY_LINE || entry.kind == ENTRY_FREED) && entry.serial == serial)
          break;
        case (entry.kind)
          ENTRY_FREED: ;
          ENTRY_DISCARD: note_error(stream, entry.frame_number);
          ENTRY_CLOSE: begin
            if (!entry.optional) begin
              reason = $sformatf("stream %0d delivered line %0d, and no header-only payload closed frame %0d (FID %0d)",
                                 stream, serial, entry.frame_number, entry.frame_id);
              return 0;
            end
          end
          default: begin
            if (!allow_bank_discard) begin
              reason = $sformatf("stream %0d skipped line %0d and delivered line %0d", stream, entry.serial, serial);
              return 0;
            end
            if (entry.end_of_frame) begin
              reason = $sformatf("stream %0d delivered line %0d, and no header-only payload closed frame %0d (FID %0d) %s",
                                 stream, serial, entry.frame_number, entry.frame_id,
                                 $sformatf("after its last line %0d was discarded", entry.serial));
              return 0;
            end
            bank_discards[stream]++;
            note_error(stream, entry.frame_number);
          end
        endcase
      end

      error_bit = take_error(stream, entry.frame_number);
      expected = new();
      expected.stream = stream;
      expected.serial = serial;
      expected.check_error_bit = !error_unknown[stream];
      expected.first_of_frame = entry.first_of_frame;
      expected.frame_start = entry.frame_start;
      expected.line_start = entry.line_start;
      expected.frame_exact = entry.frame_exact;
      expected.line_exact = entry.line_exact;
      error_unknown[stream] = 0;
      expected.bytes.push_back(8'(HEADER_BYTES));
      expected.bytes.push_back(8'((entry.frame_id << BFH_FID) | (entry.end_of_frame << BFH_EOF) |
                                  (1 << BFH_PTS) | (1 << BFH_SCR) | (error_bit << BFH_ERR) | (1 << BFH_EOH)));
      for (int i = 2; i < HEADER_BYTES; i++)
        expected.bytes.push_back(8'h00);
      foreach (entry.data[i])
        expected.bytes.push_back(entry.data[i]);
      delivered[stream]++;
      reason = "";
      return 1;
    endfunction

    // A header-only payload closes the oldest frame that lost its last line or ended early, and always
    // carries EOF and ERR.
    function bit deliver_header_only(int stream, bit allow_bank_discard, output usb3_video_ref_payload expected,
                                     output string reason);
      usb3_video_ref_entry entry;
      usb3_video_ref_queue held;

      expected = null;
      held = queue[stream];
      while (1) begin
        if (held.items.size() == 0) begin
          reason = $sformatf("stream %0d delivered a header-only payload, and no frame waits to be closed", stream);
          return 0;
        end
        entry = held.items.pop_front();
        if (entry.kind == ENTRY_CLOSE)
          break;
        if (entry.kind == ENTRY_DISCARD)
          note_error(stream, entry.frame_number);
        if (entry.kind == ENTRY_LINE) begin
          if (!allow_bank_discard) begin
            reason = $sformatf("stream %0d delivered a header-only payload where line %0d was due", stream,
                               entry.serial);
            return 0;
          end
          bank_discards[stream]++;
          if (entry.end_of_frame)
            break;
          note_error(stream, entry.frame_number);
        end
      end

      error_pending[stream] = 0;
      error_unknown[stream] = 0;
      expected = new();
      expected.stream = stream;
      expected.serial = -1;
      expected.check_error_bit = 1;
      expected.first_of_frame = 0;
      expected.frame_start = entry.frame_start;
      expected.line_start = -1;
      expected.frame_exact = entry.frame_exact;
      expected.line_exact = 0;
      expected.bytes.push_back(8'(HEADER_BYTES));
      expected.bytes.push_back(8'((entry.frame_id << BFH_FID) | (1 << BFH_EOF) | (1 << BFH_PTS) | (1 << BFH_SCR) |
                                  (1 << BFH_ERR) | (1 << BFH_EOH)));
      for (int i = 2; i < HEADER_BYTES; i++)
        expected.bytes.push_back(8'h00);
      header_only_payloads[stream]++;
      reason = "";
      return 1;
    endfunction

    // Lines and header-only payloads still owed to the host
    function int outstanding(int stream);
      usb3_video_ref_queue held;
      int closes;
      held = queue[stream];
      closes = 0;
      for (int i = 0; i < held.items.size(); i++)
        if (held.items[i].kind == ENTRY_CLOSE && !held.items[i].optional)
          closes++;
      return count_lines(stream) + closes;
    endfunction

    // Transfer framing: packets of a payload of the given length
    function int transfer_packets(int stream);
      int bytes;
      bytes = payload_bytes[stream];
      return (bytes + 1023) / 1024 + ((zlp_enable[stream] && bytes % 1024 == 0) ? 1 : 0);
    endfunction

  endclass

  // FABRIC-SIDE REGISTERS
  // ID, STATUS[1:0], IRQ_STATUS[3], IRQ_ENABLE and irq, one clk_fabric edge at a time. The
  // other IRQ_STATUS bits come from core events that this model does not time, so irq is known only while
  // IRQ_ENABLE holds no other bit.
  class usb3_video_ref_registers;
    localparam logic [31:0] ID = 32'h5556_0002;
    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS     = 12'h004;
    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;

    bit         first_stage[2] = '{0, 0};   // reset inputs as taken, core then link; not reset
    bit         in_reset[2] = '{1, 1};      // STATUS[0] and STATUS[1]
    bit         previous[2] = '{0, 0};
    bit         halted_or_reset = 0;        // IRQ_STATUS[3]
    logic [4:0] enable = '0;
    bit         irq = 0;
    bit         irq_known = 1;              // irq came from IRQ_STATUS[3] alone
    logic [11:0] write_address = '0;
    bit         write_pending = 0;

    function void reset_fabric();
      previous = '{0, 0};
      halted_or_reset = 0;
      enable = '0;
      irq = 0;
      irq_known = 1;
      write_pending = 0;
    endfunction

    // Value and mask that a read with its address phase at the coming edge returns
    function bit read_value(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
      case (address)
        ADDRESS_ID: begin
          value = ID;
          mask = 32'hFFFF_FFFF;
        end
        ADDRESS_STATUS: begin
          value = {30'd0, in_reset[1], in_reset[0]};
          mask = 32'h3;
        end
        ADDRESS_IRQ_STATUS: begin
          value = 32'(halted_or_reset) << 3;
          mask = 32'h8;
        end
        ADDRESS_IRQ_ENABLE: begin
          value = 32'(enable);
          mask = 32'h1F;
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // Port values just before the edge. A write takes effect at the end of its data phase.
    function void clock(bit core_reset_n, bit link_reset_n, bit fabric_reset_n, bit transfer, bit write,
                        logic [11:0] address, logic [2:0] size, logic [31:0] write_data);
      bit domain_released;
      if (!fabric_reset_n) begin
        reset_fabric();
      end else begin
        domain_released = (!in_reset[0] && previous[0]) || (!in_reset[1] && previous[1]);
        irq = halted_or_reset && enable[3];
        irq_known = (enable & 5'h17) == 0;
        if (write_pending && write_address == ADDRESS_IRQ_STATUS)
          halted_or_reset = (halted_or_reset && !write_data[3]) || domain_released;
        else
          halted_or_reset = halted_or_reset || domain_released;
        if (write_pending && write_address == ADDRESS_IRQ_ENABLE)
          enable = write_data[4:0];
        previous = in_reset;
        write_pending = transfer && write && size == 3'd2 &&
                        (address == ADDRESS_IRQ_STATUS || address == ADDRESS_IRQ_ENABLE);
        write_address = address;
      end
      in_reset[0] = !first_stage[0];
      in_reset[1] = !first_stage[1];
      first_stage[0] = core_reset_n;
      first_stage[1] = link_reset_n;
    endfunction

  endclass

endpackage
