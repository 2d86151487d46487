// ============================================================================
// plc_tb_lists.sv : case files, L2 image and list checks
// ============================================================================

`timescale 1ns/1ps

package plc_tb_lists_pkg;

  class plc_tb_lists;

    // ========================================================================
    // State
    // ========================================================================

    int          errors;

    // tile grid
    int          lanes;
    int          window_x;
    int          window_y;
    int          grid_width;
    int          grid_height;
    int          tiles;

    // case configuration
    string       case_name;
    int          case_lanes;
    logic [41:0] case_head_base;
    logic [41:0] case_pool_base;
    logic [41:0] case_pool_limit;
    int          case_chunk_log2;
    int          case_frames;

    // primitives of the frame and their transfer times
    logic [31:0] prim_id   [$];
    logic [31:0] prim_vtx0 [$];
    logic [31:0] prim_vtx1 [$];
    logic [31:0] prim_vtx2 [$];
    logic [31:0] prim_rect [$];
    int          prim_records [$];
    int          xfer_cycle [$];
    longint      xfer_words [$];
    int          expect_prims;
    int          expect_records;
    int          expect_clipped;

    // expected lists of an unlimited pool, data words only
    int          list_first [];
    int          list_words [];
    int          list_bits  [];
    logic [63:0] list_data  [$];

    // L2 image of the frame
    logic [63:0] l2_mem   [logic [41:0]];
    int          l2_cycle [logic [41:0]];
    int          l2_frame_words;
    int          l2_last_cycle;

    // result of the last walk
    int          walk_links;
    int          walk_cut;
    int          walk_records;

    // primitives sent to each tile, by index, in the order sent
    int          sent_prims [][$];

    // list decoder
    logic [41:0]  decode_address;
    int           decode_size;
    logic [127:0] decode_buffer;
    int           decode_count;
    bit           decode_cut;
    string        decode_fault;
    logic [31:0]  decode_last;
    logic [31:0]  decode_base;

    // fault planted by +plant=NAME, for the bench's own failure test
    string       plant;
    bit          planted;

    function new();
      errors          = 0;
      case_name       = "";
      case_lanes      = 8;
      case_head_base  = '0;
      case_pool_base  = '0;
      case_pool_limit = '0;
      case_chunk_log2 = 4;
      case_frames     = 0;
      expect_prims    = 0;
      expect_records  = 0;
      expect_clipped  = 0;
      l2_frame_words  = 0;
      l2_last_cycle   = -1;
      walk_links      = 0;
      walk_cut        = 0;
      walk_records    = 0;
      plant           = "";
      planted         = 0;
      set_lanes(8);
    endfunction

    function void report(string text);
      errors++;
      $error("%0t: %s", $realtime, text);
    endfunction

    // ========================================================================
    // Tile grid
    // ========================================================================

    function void set_lanes(int count);
      lanes = count;
      case (count)
        8:       begin window_x = 4; window_y = 2; end
        7:       begin window_x = 7; window_y = 1; end
        6:       begin window_x = 3; window_y = 2; end
        5:       begin window_x = 5; window_y = 1; end
        4:       begin window_x = 2; window_y = 2; end
        default: begin
          report($sformatf("lane count %0d outside 4 to 8", count));
          window_x = 4;
          window_y = 2;
        end
      endcase
      grid_width  = 16 * window_x;
      grid_height = 16 * window_y;
      tiles       = 256 * lanes;
    endfunction

    function int tile_number(int x, int y);
      return 256 * ((y % window_y) * window_x + (x % window_x)) + 16 * (y / window_y) + (x / window_x);
    endfunction

    function int span(int low, int high, int limit);
      if (low > high || low >= limit)
        return 0;
      if (high >= limit)
        high = limit - 1;
      return high - low + 1;
    endfunction

    function int rect_area(logic [31:0] rect);
      if (rect[7:0] > rect[23:16] || rect[15:8] > rect[31:24])
        return 0;
      return (int'(rect[23:16]) - int'(rect[7:0]) + 1) * (int'(rect[31:24]) - int'(rect[15:8]) + 1);
    endfunction

    function int rect_records(logic [31:0] rect);
      return span(int'(rect[7:0]), int'(rect[23:16]), grid_width) *
             span(int'(rect[15:8]), int'(rect[31:24]), grid_height);
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    function int open_file(string name);
      int    fd;
      string path;
      path = $sformatf("tests/cases/%s/%s", case_name, name);
      fd = $fopen(path, "r");
      if (fd == 0)
        report($sformatf("cannot open %s", path));
      return fd;
    endfunction

    function void load_config(string name);
      int fd;
      int count;
      case_name = name;
      fd = open_file("config.txt");
      if (fd == 0)
        return;
      count = $fscanf(fd, "%d %h %h %h %d %d", case_lanes, case_head_base, case_pool_base, case_pool_limit,
                      case_chunk_log2, case_frames);
      $fclose(fd);
      if (count != 6)
        report($sformatf("config.txt of case %s holds %0d of 6 fields", case_name, count));
      set_lanes(case_lanes);
      $display("case %s: %0d lanes, head %h, pool %h to %h, chunk 2**%0d, %0d frames", case_name, case_lanes,
               case_head_base, case_pool_base, case_pool_limit, case_chunk_log2, case_frames);
    endfunction

    function void clear_prims();
      prim_id.delete();
      prim_vtx0.delete();
      prim_vtx1.delete();
      prim_vtx2.delete();
      prim_rect.delete();
      prim_records.delete();
      xfer_cycle.delete();
      xfer_words.delete();
    endfunction

    function void add_prim(logic [31:0] id, logic [31:0] v0, logic [31:0] v1, logic [31:0] v2, logic [31:0] rect);
      prim_id.push_back(id);
      prim_vtx0.push_back(v0);
      prim_vtx1.push_back(v1);
      prim_vtx2.push_back(v2);
      prim_rect.push_back(rect);
      prim_records.push_back(rect_records(rect));
      xfer_cycle.push_back(-1);
      xfer_words.push_back(0);
    endfunction

    function void new_lists();
      list_first = new[tiles];
      list_words = new[tiles];
      list_bits  = new[tiles];
      list_data.delete();
    endfunction

    function void load_frame(int frame);
      int          fd;
      int          count;
      int          number;
      int          records;
      int          clipped;
      logic [31:0] field [5];
      logic [63:0] word;

      // primitives
      clear_prims();
      fd = open_file($sformatf("frame%0d_prims.txt", frame));
      if (fd == 0)
        return;
      number = 0;
      count = $fscanf(fd, "%d", number);
      if (count != 1)
        report($sformatf("frame %0d: primitive file has no count", frame));
      records = 0;
      clipped = 0;
      for (int index = 0; index < number; index++) begin
        count = $fscanf(fd, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
        if (count != 5) begin
          report($sformatf("frame %0d: primitive %0d unreadable", frame, index));
          break;
        end
        add_prim(field[0], field[1], field[2], field[3], field[4]);
        records += rect_records(field[4]);
        clipped += rect_area(field[4]) - rect_records(field[4]);
      end
      $fclose(fd);

      // expected lists
      new_lists();
      fd = open_file($sformatf("frame%0d_expect.txt", frame));
      if (fd == 0)
        return;
      count = $fscanf(fd, "%d", number);
      if (count != 1 || number != tiles)
        report($sformatf("frame %0d: expect file lists %0d tiles, the grid has %0d", frame, number, tiles));
      for (int tile = 0; tile < tiles; tile++) begin
        count = $fscanf(fd, "%d %d", list_bits[tile], list_words[tile]);
        if (count != 2) begin
          report($sformatf("frame %0d: expect file ends at tile %0d", frame, tile));
          break;
        end
        if (list_words[tile] != (list_bits[tile] + 63) / 64)
          report($sformatf("frame %0d: tile %0d has %0d bits in %0d words", frame, tile, list_bits[tile],
                           list_words[tile]));
        list_first[tile] = list_data.size();
        for (int index = 0; index < list_words[tile]; index++) begin
          count = $fscanf(fd, "%h", word);
          if (count != 1) begin
            report($sformatf("frame %0d: word %0d of tile %0d missing", frame, index, tile));
            break;
          end
          list_data.push_back(word);
        end
      end
      $fclose(fd);

      // counts
      fd = open_file($sformatf("frame%0d_counts.txt", frame));
      if (fd == 0)
        return;
      count = $fscanf(fd, "%d %d %d", expect_prims, expect_records, expect_clipped);
      $fclose(fd);
      if (count != 3)
        report($sformatf("frame %0d: counts file unreadable", frame));
      if (expect_prims != prim_id.size() || expect_records != records || expect_clipped != clipped)
        report($sformatf("frame %0d: counts file says %0d %0d %0d, the rectangles give %0d %0d %0d", frame,
                         expect_prims, expect_records, expect_clipped, prim_id.size(), records, clipped));
      $display("frame %0d: %0d primitives, %0d records, %0d clipped, %0d list words", frame, expect_prims,
               expect_records, expect_clipped, list_data.size());
    endfunction

    // ========================================================================
    // Lists built by the bench
    // ========================================================================

    // Every tile holds END alone
    function void expect_empty_frame();
      clear_prims();
      new_lists();
      for (int tile = 0; tile < tiles; tile++) begin
        list_first[tile] = tile;
        list_words[tile] = 1;
        list_bits[tile]  = 4;
        list_data.push_back(64'hf);
      end
      expect_prims   = 0;
      expect_records = 0;
      expect_clipped = 0;
    endfunction

    function void append_bits(ref logic [255:0] stream, ref int length, input logic [63:0] value, input int width);
      for (int index = 0; index < width; index++)
        stream[length + index] = value[index];
      length += width;
    endfunction

    // A tile's first record coded as a LITERAL in slot 0 with every field in
    // full, then END. The list is appended after those already built.
    function void expect_full_literal(int tile, logic [31:0] id, logic [31:0] v0, logic [31:0] v1, logic [31:0] v2);
      logic [255:0] stream;
      int           length;
      stream = '0;
      length = 0;
      append_bits(stream, length, 64'h7, 4);
      append_bits(stream, length, 64'h0, 5);
      append_bits(stream, length, 64'h1, 1);
      append_bits(stream, length, {32'h0, id}, 32);
      append_bits(stream, length, 64'h1, 1);
      append_bits(stream, length, {32'h0, v0}, 32);
      append_bits(stream, length, 64'h1, 1);
      append_bits(stream, length, {32'h0, v1}, 32);
      append_bits(stream, length, 64'h1, 1);
      append_bits(stream, length, {32'h0, v2}, 32);
      append_bits(stream, length, 64'hf, 4);
      list_first[tile] = list_data.size();
      list_words[tile] = (length + 63) / 64;
      list_bits[tile]  = length;
      for (int index = 0; index < list_words[tile]; index++)
        list_data.push_back(stream[64 * index +: 64]);
    endfunction

    // ========================================================================
    // L2 image
    // ========================================================================

    function void l2_new_frame();
      l2_mem.delete();
      l2_cycle.delete();
      l2_frame_words = 0;
      l2_last_cycle  = -1;
    endfunction

    function void l2_write(int port, logic [41:0] addr, logic [63:0] data, int cycle);
      if (l2_mem.exists(addr)) begin
        report($sformatf("port %0d writes address %h a second time in one frame (first %h, now %h)", port, addr,
                         l2_mem[addr], data));
      end else begin
        l2_mem[addr]   = data;
        l2_cycle[addr] = cycle;
      end
      l2_frame_words++;
      l2_last_cycle = cycle;
    endfunction

    function bit l2_written(logic [41:0] addr);
      return l2_mem.exists(addr);
    endfunction

    function int l2_write_cycle(logic [41:0] addr);
      if (!l2_cycle.exists(addr))
        return -1;
      return l2_cycle[addr];
    endfunction

    // ========================================================================
    // List walk
    // ========================================================================

    // Follows every tile's list from its head chunk, reading slots 0 to C-2
    // as data and slot C-1 as a link, and compares the data words with the
    // expected list. With overflow_allowed a list may instead be an exact
    // prefix that ends in an overflow link. Every word written in the frame
    // must belong to a list.
    function void walk(logic [41:0] head_base, logic [41:0] pool_base, logic [41:0] pool_limit, int size,
                       bit overflow_allowed);
      bit          chunk_used [logic [41:0]];
      int          visited;
      int          slot;
      int          faults;
      logic [41:0] chunk;
      logic [41:0] addr;
      logic [63:0] link;
      logic [63:0] word;
      walk_links = 0;
      walk_cut   = 0;
      visited    = 0;
      faults     = 0;
      plant_fault(head_base, size);
      for (int tile = 0; tile < tiles && faults < 5; tile++) begin
        chunk = head_base + 42'(tile) * 42'(size);
        slot  = 0;
        for (int index = 0; index < list_words[tile]; index++) begin

          // link slot
          if (slot == size - 1) begin
            addr = chunk + 42'(slot);
            if (!l2_mem.exists(addr)) begin
              report($sformatf("tile %0d: link slot %h never written, %0d of %0d words read", tile, addr, index,
                               list_words[tile]));
              faults++;
              break;
            end
            link = l2_mem[addr];
            visited++;
            if (link[63]) begin
              if (!overflow_allowed || link[62:0] !== 63'h0) begin
                report($sformatf("tile %0d: overflow link %h at %h after %0d of %0d words", tile, link, addr, index,
                                 list_words[tile]));
                faults++;
              end
              walk_cut++;
              break;
            end
            if (link[62:42] !== 21'h0 || link[41:0] < pool_base || link[41:0] + 42'(size) > pool_limit ||
                link[41:0] % 42'(size) != 42'h0) begin
              report($sformatf("tile %0d: link %h at %h leaves the pool %h to %h or is not chunk-aligned", tile,
                               link, addr, pool_base, pool_limit));
              faults++;
              break;
            end
            if (chunk_used.exists(link[41:0])) begin
              report($sformatf("tile %0d: pool chunk %h linked a second time", tile, link[41:0]));
              faults++;
              break;
            end
            chunk_used[link[41:0]] = 1;
            walk_links++;
            chunk = link[41:0];
            slot  = 0;
          end

          // data slot
          addr = chunk + 42'(slot);
          if (!l2_mem.exists(addr)) begin
            report($sformatf("tile %0d: word %0d of %0d never written at %h", tile, index, list_words[tile], addr));
            faults++;
            break;
          end
          word = l2_mem[addr];
          visited++;
          if (word !== list_data[list_first[tile] + index]) begin
            report($sformatf("tile %0d: word %0d at %h is %h, expected %h", tile, index, addr, word,
                             list_data[list_first[tile] + index]));
            faults++;
            break;
          end
          slot++;
        end
      end
      if (faults == 0 && visited != l2_frame_words)
        report($sformatf("%0d words written in the frame, but the lists hold %0d", l2_frame_words, visited));

      // every list decoded and compared with the records sent to its tile
      collect_sent();
      walk_records = 0;
      faults       = 0;
      for (int tile = 0; tile < tiles && faults < 5; tile++)
        if (!decode_tile(tile, head_base + 42'(tile) * 42'(size), size, overflow_allowed))
          faults++;
    endfunction

    // ========================================================================
    // List decoder
    // ========================================================================

    // Records that the expander sends to each tile, from the rectangles of
    // the frame's primitives, clipped to the grid
    function void collect_sent();
      logic [31:0] rect;
      sent_prims = new[tiles];
      for (int index = 0; index < prim_rect.size(); index++) begin
        rect = prim_rect[index];
        if (rect[7:0] > rect[23:16] || rect[15:8] > rect[31:24])
          continue;
        for (int y = int'(rect[15:8]); y <= int'(rect[31:24]) && y < grid_height; y++)
          for (int x = int'(rect[7:0]); x <= int'(rect[23:16]) && x < grid_width; x++)
            sent_prims[tile_number(x, y)].push_back(index);
      end
    endfunction

    // Next data word of the list, across links. Returns 0 at an overflow link
    // or an unwritten word.
    function bit decode_word(output logic [63:0] word);
      logic [63:0] link;
      word = '0;
      if (decode_address % 42'(decode_size) == 42'(decode_size - 1)) begin
        if (!l2_mem.exists(decode_address)) begin
          decode_fault = $sformatf("link slot %h never written", decode_address);
          return 0;
        end
        link = l2_mem[decode_address];
        if (link[63] !== 1'b0) begin
          decode_cut = 1;
          return 0;
        end
        decode_address = link[41:0];
      end
      if (!l2_mem.exists(decode_address)) begin
        decode_fault = $sformatf("word %h never written", decode_address);
        return 0;
      end
      word = l2_mem[decode_address];
      decode_address++;
      return 1;
    endfunction

    // Fields are packed from bit 0 of each word upwards
    function bit decode_bits(int width, output logic [31:0] value);
      logic [63:0] word;
      value = '0;
      while (decode_count < width) begin
        if (!decode_word(word))
          return 0;
        decode_buffer |= {64'h0, word} << decode_count;
        decode_count += 64;
      end
      for (int index = 0; index < width; index++)
        value[index] = decode_buffer[index];
      decode_buffer >>= width;
      decode_count -= width;
      return 1;
    endfunction

    // An ID is explicit, or one above the last
    function bit decode_id(output logic [31:0] id);
      logic [31:0] flag;
      id = decode_last + 32'h1;
      if (!decode_bits(1, flag))
        return 0;
      if (flag[0] === 1'b1)
        return decode_bits(32, id);
      return 1;
    endfunction

    // A vertex is explicit and sets the block base, or a delta on the base
    function bit decode_vertex(output logic [31:0] vertex);
      logic [31:0] flag;
      logic [31:0] delta;
      vertex = '0;
      if (!decode_bits(1, flag))
        return 0;
      if (flag[0] === 1'b1) begin
        if (!decode_bits(32, vertex))
          return 0;
        decode_base = {vertex[31:8], 8'h0};
        return 1;
      end
      if (!decode_bits(8, delta))
        return 0;
      vertex = decode_base + delta;
      return 1;
    endfunction

    // Decodes one list from the L2 image and compares its records with those
    // sent to the tile. A list cut by an overflow link must hold exactly the
    // first records sent, and any other must end in END with zero padding.
    function bit decode_tile(int tile, logic [41:0] head, int size, bit overflow_allowed);
      logic [31:0] strip_a;
      logic [31:0] strip_b;
      logic [31:0] kind;
      logic [31:0] slot;
      logic [31:0] id;
      logic [31:0] vertex [3];
      logic [63:0] pair [32];
      bit          filled [32];
      bit          ended;
      int          count;
      int          index;
      string       code;

      decode_address = head;
      decode_size    = size;
      decode_buffer  = '0;
      decode_count   = 0;
      decode_cut     = 0;
      decode_fault   = "";
      decode_last    = 32'hffff_ffff;
      decode_base    = '0;
      strip_a        = '0;
      strip_b        = '0;
      ended          = 0;
      count          = 0;
      for (int entry = 0; entry < 32; entry++)
        filled[entry] = 0;

      forever begin

        // code kind: 0 RUN, 10 STRIP, 110 DICT, 1110 LITERAL, 1111 END
        if (!decode_bits(1, kind))
          break;
        if (kind[0] === 1'b0) begin
          code      = "RUN";
          id        = decode_last + 32'h1;
          vertex[0] = strip_a;
          vertex[1] = strip_b;
          vertex[2] = strip_b + 32'h1;
        end else begin
          if (!decode_bits(1, kind))
            break;
          if (kind[0] === 1'b0) begin
            code      = "STRIP";
            vertex[0] = strip_a;
            vertex[1] = strip_b;
            if (!decode_id(id) || !decode_vertex(vertex[2]))
              break;
          end else begin
            if (!decode_bits(1, kind))
              break;
            if (kind[0] === 1'b0) begin
              code = "DICT";
              if (!decode_bits(5, slot))
                break;
              if (!filled[slot[4:0]]) begin
                decode_fault = $sformatf("DICT names slot %0d, which the tile never filled", slot);
                break;
              end
              vertex[0] = pair[slot[4:0]][31:0];
              vertex[1] = pair[slot[4:0]][63:32];
              if (!decode_id(id) || !decode_vertex(vertex[2]))
                break;
            end else begin
              if (!decode_bits(1, kind))
                break;
              if (kind[0] === 1'b1) begin
                ended = 1;
                break;
              end
              code = "LITERAL";
              if (!decode_bits(5, slot) || !decode_id(id) || !decode_vertex(vertex[0]) ||
                  !decode_vertex(vertex[1]) || !decode_vertex(vertex[2]))
                break;
              pair[slot[4:0]]   = {vertex[1], vertex[0]};
              filled[slot[4:0]] = 1;
            end
          end
        end

        // the record against the one sent
        if (count >= sent_prims[tile].size()) begin
          decode_fault = $sformatf("%s record %0d decodes, but only %0d were sent", code, count,
                                   sent_prims[tile].size());
          break;
        end
        index = sent_prims[tile][count];
        if ({id, vertex[0], vertex[1], vertex[2]} !==
            {prim_id[index], prim_vtx0[index], prim_vtx1[index], prim_vtx2[index]}) begin
          decode_fault = $sformatf("record %0d decodes as %s %h %h %h %h, primitive %0d sent %h %h %h %h", count,
                                   code, id, vertex[0], vertex[1], vertex[2], index, prim_id[index],
                                   prim_vtx0[index], prim_vtx1[index], prim_vtx2[index]);
          break;
        end
        count++;
        decode_last = id;
        strip_a     = vertex[1];
        strip_b     = vertex[2];
      end

      // how the list ends
      if (decode_fault == "" && decode_cut && !overflow_allowed)
        decode_fault = $sformatf("cut by an overflow link after %0d of %0d records", count, sent_prims[tile].size());
      if (decode_fault == "" && !decode_cut && !ended)
        decode_fault = "ends without END";
      if (decode_fault == "" && ended && count != sent_prims[tile].size())
        decode_fault = $sformatf("END after %0d of %0d records", count, sent_prims[tile].size());
      if (decode_fault == "" && ended && decode_buffer !== '0)
        decode_fault = "padding above END is not zero";
      walk_records += count;
      if (decode_fault != "") begin
        report($sformatf("tile %0d: the list does not decode to the records sent: %s", tile, decode_fault));
        return 0;
      end
      return 1;
    endfunction

    // +plant=shared_code_bit flips the first code bit of the first list
    // that holds a record, in the L2 image and in the expected words alike,
    // as an encoder fault shared by the model and the RTL would. The word
    // compare then passes and only the decoder can fail.
    function void plant_fault(logic [41:0] head_base, int size);
      logic [41:0] addr;
      if (plant != "shared_code_bit" || planted)
        return;
      for (int tile = 0; tile < tiles; tile++) begin
        addr = head_base + 42'(tile) * 42'(size);
        if (list_bits[tile] > 4 && l2_mem.exists(addr)) begin
          l2_mem[addr][0] = ~l2_mem[addr][0];
          list_data[list_first[tile]][0] = ~list_data[list_first[tile]][0];
          planted = 1;
          $display("planted: bit 0 of tile %0d's first word flipped in the L2 image and in its expected list", tile);
          return;
        end
      end
    endfunction

  endclass

endpackage
