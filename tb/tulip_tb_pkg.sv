package tulip_tb_pkg;

  typedef struct packed {
    logic sof;
    logic eol;
    logic [239:0] data;
  } segment_t;

  typedef struct packed {
    logic sof;
    logic eol;
    logic [127:0] data;
  } word_t;

  // one expected compressed word at the encoder output
  typedef struct {
    word_t word;
    int case_id;
    int line;
    int index;
    int slot;
  } expected_word_t;

  // one expected segment at the decoder output
  typedef struct {
    segment_t segment;
    int case_id;
    int line;
    int index;
    int case_word;
    int section_word;
    bit check_data;
  } expected_segment_t;

  // one segment offered at the encoder input
  typedef struct {
    segment_t segment;
    bit line_start;
  } source_item_t;

  function automatic int nominal_bits(input int ratio);
    case (ratio)
      0: return 120;
      1: return 80;
      default: return 60;
    endcase
  endfunction

  function automatic int slot_words(input int ratio, input int nseg);
    return (nseg * nominal_bits(ratio) + 127) / 128;
  endfunction

  // xorshift32, so that every simulator draws the same stalls from a seed
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  class tulip_case;
    string name;
    int id;
    int ratio;
    int nseg;
    int carry_cap;
    int frames;
    int lines;
    segment_t pixels[$];
    word_t words[$];
    segment_t decoded[$];
    int sections[$];

    // line of the case and place in that line of every word
    int word_line[$];
    int word_index[$];

    // first segment and word of each frame, with the totals appended
    int frame_segment[$];
    int frame_word[$];

    function new(string name);
      this.name = name;
    endfunction

    // index the frames from the markers and check the files against the configuration
    function automatic string index_frames();
      int line_words;
      int line;
      frame_segment.delete();
      frame_word.delete();
      word_line.delete();
      word_index.delete();
      if (pixels.size() != frames * lines * nseg) return $sformatf("%0d segments, expected %0d", pixels.size(), frames * lines * nseg);
      if (decoded.size() != pixels.size()) return $sformatf("%0d decoded segments for %0d", decoded.size(), pixels.size());
      if (sections.size() != pixels.size()) return $sformatf("%0d sections for %0d segments", sections.size(), pixels.size());
      for (int segment = 0; segment < pixels.size(); segment++) begin
        if (pixels[segment].sof) frame_segment.push_back(segment);
        if (pixels[segment].sof != (segment % (lines * nseg) == 0)) return $sformatf("pixel sof misplaced at segment %0d", segment);
        if (pixels[segment].eol != (segment % nseg == nseg - 1)) return $sformatf("pixel eol misplaced at segment %0d", segment);
      end
      line_words = 0;
      line = 0;
      for (int word = 0; word < words.size(); word++) begin
        if (words[word].sof) begin
          if (line_words != 0) return $sformatf("word sof inside a line at word %0d", word);
          frame_word.push_back(word);
        end
        word_line.push_back(line);
        word_index.push_back(line_words);
        line_words++;
        if (words[word].eol) begin
          if (line_words > slot_words(ratio, nseg)) return $sformatf("line of %0d words in a slot of %0d", line_words, slot_words(ratio, nseg));
          line_words = 0;
          line++;
        end
      end
      if (line != frames * lines || line_words != 0) return $sformatf("%0d lines of words, expected %0d", line, frames * lines);
      if (frame_segment.size() != frames || frame_word.size() != frames) return "frame count differs from the markers";
      frame_segment.push_back(pixels.size());
      frame_word.push_back(words.size());
      return "";
    endfunction
  endclass

endpackage
