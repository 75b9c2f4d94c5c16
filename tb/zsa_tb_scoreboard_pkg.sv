// -----------------------------------------------------------------------------
// zsa_tb_scoreboard_pkg.sv : memory-side and load-side reference
// -----------------------------------------------------------------------------

package zsa_tb_scoreboard_pkg;

  import zsa_tb_pkg::*;

  // ===========================================================================
  // Expected bursts and header line history
  // ===========================================================================

  class burst_expect;
    zsa_command  command;
    int          block;
    logic [39:0] address;
    int          length;
    block_t      beats;
  endclass

  class line_record;
    logic [255:0] versions [$];
    longint       cycles [$];
    int           written_back = -1;
  endclass

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  class zsa_scoreboard;
    descriptor_t   active [4];
    descriptor_t   staged [4];
    bit            hold_commands;
    bit            activation_window;

    logic [255:0]  image [word_address_t];
    bit            unknown [word_address_t];
    bit            failing_reads [logic [39:0]];
    line_record    lines [word_address_t];
    int            open_loads [word_address_t];

    burst_expect   reads [4][$];
    burst_expect   writes [4][$];
    burst_expect   awaiting_b [4][$];
    zsa_command    since_checkpoint [$];

    int            accepted_count;
    int            done_count;
    int            header_reads;
    int            header_writes;
    longint        last_completion;

    // -------------------------------------------------------------------------
    // Reference image
    // -------------------------------------------------------------------------

    function logic [255:0] image_word(word_address_t address);
      if (image.exists(address))
        return image[address];
      return '0;
    endfunction

    function void preload(logic [39:0] address, logic [255:0] data);
      image[address[39:5]] = data;
      if (unknown.exists(address[39:5]))
        unknown.delete(address[39:5]);
    endfunction

    function void set_line(word_address_t line, logic [255:0] value, longint when);
      if (!lines.exists(line))
        lines[line] = new;
      lines[line].versions.push_back(value);
      lines[line].cycles.push_back(when);
      image[line] = value;
      if (unknown.exists(line))
        unknown.delete(line);
    endfunction

    // -------------------------------------------------------------------------
    // Command acceptance, in acceptance order with ties by core number
    // -------------------------------------------------------------------------

    function void accept(zsa_command command, longint when);
      word_address_t line;

      if (activation_window)
        report_error($sformatf("%s accepted while a descriptor activation was in flight", command.name()));

      command.accepted     = 1;
      command.accept_cycle = when;
      command.descriptor   = active[command.surface];
      command.line         = line_address(command.descriptor, command.tile_x, command.tile_y);
      line                 = command.line[39:5];
      accepted_count++;

      if (command.store) begin
        int blocks_written;
        blocks_written = 0;
        for (int block = 0; block < BLOCKS; block++) begin
          logic [15:0] header;
          block_t      stored;
          pack_block(command.pixels[block], command.descriptor.clear, header, stored);
          command.header_line[16*block +: 16] = header;
          if (header[1:0] != 2'd0) begin
            burst_expect write;
            logic [39:0] address;
            address       = block_address(command.descriptor, command.tile_x, command.tile_y, block);
            write         = new;
            write.command = command;
            write.block   = block;
            write.address = address;
            write.length  = load_length(header);
            write.beats   = stored;
            writes[command.core].push_back(write);
            blocks_written++;
            for (int beat = 0; beat < write.length; beat++) begin
              image[address[39:5] + 35'(beat)] = stored[beat];
              if (unknown.exists(address[39:5] + 35'(beat)))
                unknown.delete(address[39:5] + 35'(beat));
            end
          end
        end
        set_line(line, command.header_line, when);
        command.beats_done = 0;
        if (blocks_written == 0)
          complete(command, when);
        since_checkpoint.push_back(command);
      end else begin
        if (unknown.exists(line))
          report_error($sformatf("bench: %s reads a tile left undefined by a reset", command.name()));
        if (!open_loads.exists(line))
          open_loads[line] = 0;
        open_loads[line]++;
        command.header_line = image_word(line);
        for (int block = 0; block < BLOCKS; block++) begin
          logic [15:0] header;
          block_t      stored;
          int          length;
          logic [39:0] address;
          header  = command.header_line[16*block +: 16];
          length  = load_length(header);
          address = block_address(command.descriptor, command.tile_x, command.tile_y, block);
          stored  = '0;
          for (int beat = 0; beat < length; beat++)
            stored[beat] = image_word(address[39:5] + 35'(beat));
          command.expected[block] = unpack_block(header, stored, command.descriptor.clear);
          command.unchecked[block] = failing_reads.exists(address);
          if (length > 0) begin
            burst_expect read;
            read         = new;
            read.command = command;
            read.block   = block;
            read.address = address;
            read.length  = length;
            reads[command.core].push_back(read);
          end
        end
      end
    endfunction

    function void complete(zsa_command command, longint when);
      if (command.done)
        return;
      command.done       = 1;
      command.done_cycle = when;
      done_count++;
      if (!command.store)
        open_loads[command.line[39:5]]--;
      if (when > last_completion)
        last_completion = when;
    endfunction

    // -------------------------------------------------------------------------
    // L2 port traffic
    // -------------------------------------------------------------------------

    function void check_read(int id, logic [39:0] address, int length);
      if (id == HEADER_ID) begin
        header_reads++;
        if (length != 1 || address[4:0] != 5'd0)
          report_error($sformatf("header read at %h with %0d beats", address, length));
        // only loads fill, and a load needs its LINE before it can finish
        if (!open_loads.exists(address[39:5]) || open_loads[address[39:5]] == 0)
          report_error($sformatf("header read of line %h with no load of that line open", address));
        return;
      end
      if (id > 3) begin
        report_error($sformatf("read with ID %0d", id));
        return;
      end
      foreach (reads[id][index]) begin
        if (reads[id][index].address == address) begin
          if (reads[id][index].length != length)
            report_error($sformatf("channel %0d read of %s block %0d at %h: %0d beats, expected %0d",
                                   id, reads[id][index].command.name(), reads[id][index].block, address,
                                   length, reads[id][index].length));
          reads[id].delete(index);
          return;
        end
      end
      report_error($sformatf("channel %0d read at %h (%0d beats) matches no outstanding load block",
                             id, address, length));
    endfunction

    function void check_write(int id, logic [39:0] address, int length, block_t beats);
      if (id == HEADER_ID) begin
        word_address_t line;
        line = address[39:5];
        header_writes++;
        if (length != 1 || address[4:0] != 5'd0) begin
          report_error($sformatf("header write at %h with %0d beats", address, length));
          return;
        end
        if (unknown.exists(line))
          return;
        if (!lines.exists(line)) begin
          report_error($sformatf("header write-back of line %h, which no store wrote", address));
          return;
        end
        for (int index = (lines[line].written_back < 0) ? 0 : lines[line].written_back;
             index < lines[line].versions.size(); index++) begin
          if (lines[line].versions[index] == beats[0]) begin
            lines[line].written_back = index;
            return;
          end
        end
        report_error($sformatf("header write-back of line %h holds %h, no version at or after the last written back",
                               address, beats[0]));
        return;
      end
      if (id > 3) begin
        report_error($sformatf("write with ID %0d", id));
        return;
      end
      foreach (writes[id][index]) begin
        if (writes[id][index].address == address) begin
          burst_expect write;
          write = writes[id][index];
          writes[id].delete(index);
          if (write.length != length)
            report_error($sformatf("channel %0d write of %s block %0d at %h: %0d beats, expected %0d",
                                   id, write.command.name(), write.block, address, length, write.length));
          for (int beat = 0; beat < length && beat < write.length; beat++)
            if (beats[beat] != write.beats[beat])
              report_error($sformatf("channel %0d write of %s block %0d beat %0d: %h, expected %h",
                                     id, write.command.name(), write.block, beat, beats[beat],
                                     write.beats[beat]));
          awaiting_b[id].push_back(write);
          return;
        end
      end
      report_error($sformatf("channel %0d write at %h (%0d beats) matches no outstanding store block",
                             id, address, length));
    endfunction

    function void write_response(int id, longint when);
      zsa_command command;
      bit         last;
      if (id > 3)
        return;
      if (awaiting_b[id].size() == 0) begin
        report_error($sformatf("B for ID %0d with no write outstanding", id));
        return;
      end
      command = awaiting_b[id].pop_front().command;
      command.beats_done++;
      last = 1;
      foreach (writes[id][index])
        if (writes[id][index].command == command)
          last = 0;
      foreach (awaiting_b[id][index])
        if (awaiting_b[id][index].command == command)
          last = 0;
      if (last)
        complete(command, when);
    endfunction

    function int outstanding_bursts();
      int total;
      total = 0;
      for (int id = 0; id < 4; id++)
        total += reads[id].size() + writes[id].size() + awaiting_b[id].size();
      return total;
    endfunction

    function void list_outstanding();
      for (int id = 0; id < 4; id++) begin
        foreach (reads[id][index])
          $display("  outstanding read  %s block %0d at %h", reads[id][index].command.name(),
                   reads[id][index].block, reads[id][index].address);
        foreach (writes[id][index])
          $display("  outstanding write %s block %0d at %h", writes[id][index].command.name(),
                   writes[id][index].block, writes[id][index].address);
        foreach (awaiting_b[id][index])
          $display("  outstanding B     %s block %0d at %h", awaiting_b[id][index].command.name(),
                   awaiting_b[id][index].block, awaiting_b[id][index].address);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Core-domain reset: traffic since the last checkpoint becomes undefined
    // -------------------------------------------------------------------------

    // Every descriptor word resets to zero, staged and active alike
    function void reset_descriptors();
      for (int surface = 0; surface < 4; surface++) begin
        active[surface] = '0;
        staged[surface] = '0;
      end
    endfunction

    function void checkpoint();
      since_checkpoint.delete();
    endfunction

    function void core_reset();
      foreach (since_checkpoint[index]) begin
        zsa_command command;
        command = since_checkpoint[index];
        unknown[command.line[39:5]] = 1;
        for (int block = 0; block < BLOCKS; block++) begin
          logic [39:0] address;
          address = block_address(command.descriptor, command.tile_x, command.tile_y, block);
          for (int beat = 0; beat < ROWS; beat++)
            unknown[address[39:5] + 35'(beat)] = 1;
        end
      end
      since_checkpoint.delete();
      open_loads.delete();
      for (int id = 0; id < 4; id++) begin
        reads[id].delete();
        writes[id].delete();
        awaiting_b[id].delete();
      end
      reset_descriptors();
      accepted_count = 0;
      done_count     = 0;
    endfunction
  endclass

  zsa_scoreboard sb;

endpackage
