// Serial link model of one front end or of the trigger processor's request link
`timescale 1ps/1ps
module fe_link #(
  parameter string NAME = "0"       // lane number, or "request"
) (
  output logic line
);
  import tb_line_code_pkg::*;

  typedef struct {
    longint     index;
    int         symbols;
    logic [8:0] code [11];          // bit 8 flags a control symbol
  } word_t;

  word_t         words [$];
  word_t         by_index [longint];
  logic [9:0]    flips [longint];
  longint        start_ps;
  longint        end_ps;
  int            phase_ps;
  bit            enabled;
  word_t         injected [$];
  longint        silent_from_ps, silent_to_ps;   // line held low, as a front end switched off
  longint        silent_until_ps;                // and from the start until then

  // A request sent at the next free symbol, outside the stimulus schedule
  function automatic void inject_request(input logic [31:0] event_number, input logic [31:0] start,
                                         input logic [15:0] length);
    word_t word;
    word.index   = 0;
    word.symbols = 11;
    word.code[0] = {1'b1, 8'hFB};
    for (int i = 0; i < 4; i++) word.code[i+1] = {1'b0, 8'(event_number >> (24 - 8 * i))};
    for (int i = 0; i < 4; i++) word.code[i+5] = {1'b0, 8'(start >> (24 - 8 * i))};
    word.code[9]  = {1'b0, 8'(length >> 8)};
    word.code[10] = {1'b0, 8'(length)};
    injected.push_back(word);
  endfunction

  function automatic void load(input string path);
    int    fd, lane, n;
    string line_text, keyword, name, key, field_a, field_b, field_c, field_d, own_word;
    longint index, a, b, c, d;
    word_t word;

    phase_ps = 0;
    enabled  = 1;
    silent_from_ps = 0;
    silent_to_ps   = 0;
    silent_until_ps = 0;
    start_ps = 1_000_000;
    end_ps   = 0;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus %s", path);
    own_word = {"word ", NAME, " "};
    while ($fgets(line_text, fd)) begin
      // Every link reads the whole file, so the words of other links are passed over
      // before any scan. Loading sustained_full took 50 s instead of 153 s.
      if (line_text.len() > own_word.len() && line_text.substr(0, 4) == "word "
          && line_text.substr(0, own_word.len() - 1) != own_word)
        continue;
      keyword = "";
      void'($sscanf(line_text, "%s", keyword));
      if (keyword == "config") begin
        n = $sscanf(line_text, "config %s %s", key, field_a);
        a = number(field_a);
        if (key == "end_ns") end_ps = a * 1000;
        if (key == "fe_start_ns") start_ps = a * 1000;
      end else if (keyword == "link") begin
        n = $sscanf(line_text, "link %s", name);
        if (name == "lane") n = $sscanf(line_text, "link lane %s %s %s", name, key, field_a);
        else n = $sscanf(line_text, "link %s %s %s", name, key, field_a);
        a = number(field_a);
        if (name == NAME && key == "phase_ps") phase_ps = int'(a);
        if (name == NAME && key == "enabled") enabled = a != 0;
        if (name == NAME && key == "silent_from_ns") silent_from_ps = a * 1000;
        if (name == NAME && key == "silent_to_ns") silent_to_ps = a * 1000;
        if (name == NAME && key == "silent_until_ns") silent_until_ps = a * 1000;
      end else if (keyword == "word") begin
        n = $sscanf(line_text, "word %s %s %s %s", name, field_b, key, field_a);
        index = number(field_b);
        a = number(field_a);
        if (name != NAME) continue;
        word.index = index;
        if (key == "marker") begin
          word.symbols = 5;
          word.code[0] = {1'b1, 8'h3C};
          for (int i = 0; i < 4; i++) word.code[i+1] = {1'b0, 8'(a >> (24 - 8 * i))};
        end else begin
          word.symbols = 4;
          for (int i = 0; i < 4; i++) word.code[i] = {1'b0, 8'(a >> (24 - 8 * i))};
        end
        by_index[index] = word;
      end else if (keyword == "request" && NAME == "request") begin
        n = $sscanf(line_text, "request %s %s %s %s", field_a, field_b, field_c, field_d);
        index = number(field_a);
        b = number(field_b);
        c = number(field_c);
        d = number(field_d);
        word.index   = index;
        word.symbols = 11;
        word.code[0] = {1'b1, 8'hFB};
        for (int i = 0; i < 4; i++) word.code[i+1] = {1'b0, 8'(b >> (24 - 8 * i))};
        for (int i = 0; i < 4; i++) word.code[i+5] = {1'b0, 8'(c >> (24 - 8 * i))};
        word.code[9]  = {1'b0, 8'(d >> 8)};
        word.code[10] = {1'b0, 8'(d)};
        by_index[index] = word;
      end else if (keyword == "flip") begin
        n = $sscanf(line_text, "flip %s %s %s", name, field_b, field_a);
        index = number(field_b);
        a = number(field_a);
        if (name == NAME) flips[index] = 10'(a);
      end
    end
    $fclose(fd);
    // An associative array iterates in key order, which sorts the words by symbol index
    foreach (by_index[key_index]) words.push_back(by_index[key_index]);
    for (int i = 1; i < words.size(); i++)
      if (words[i].index < words[i-1].index + words[i-1].symbols)
        $fatal(1, "link %s: words overlap at symbol %0d after %0d (%0d)", NAME, words[i].index, words[i-1].index, words[i-1].symbols);
  endfunction

  // Symbol player
  // The player only wakes where the line changes, about half the bit boundaries. The
  // receivers see the same line, and the smoke case runs at 11.5 instead of 9.2 us/s.
  task automatic play();
    logic       rd;
    logic [8:0] code;
    logic [9:0] symbol;
    longint     k, next, held_ps;
    int         position;
    word_t      live;
    int         live_symbol;

    rd = 1'b0;
    line = 1'b0;
    if (!enabled) return;
    #(start_ps + phase_ps);
    next = 0;
    position = 0;
    live_symbol = -1;
    held_ps = 0;
    for (k = 0; start_ps + phase_ps + k * 31250 < end_ps; k++) begin
      code = {1'b1, 8'hBC};
      while (next < words.size() && words[next].index + words[next].symbols <= k) next++;
      if (live_symbol >= 0) begin
        code = live.code[live_symbol];
        live_symbol = live_symbol + 1 == live.symbols ? -1 : live_symbol + 1;
      end else if (next < words.size() && words[next].index <= k) begin
        code = words[next].code[k - words[next].index];
      end else if (injected.size() != 0 && (next >= words.size() || words[next].index > k + 11)) begin
        live = injected.pop_front();
        code = live.code[0];
        live_symbol = 1;
        $display("%0t link %s: injected word starts at symbol %0d", $time, NAME, k);
      end
      if (($time >= silent_from_ps && $time < silent_to_ps) || $time < silent_until_ps) begin
        line = 1'b0;
        #31250;
        continue;
      end
      symbol = {<<{encode(code[7:0], code[8], rd)}};
      if (flips.exists(k)) symbol ^= flips[k];
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if (symbol[bit_index] !== line) begin
          if (held_ps != 0) #(held_ps);
          held_ps = 0;
          line = symbol[bit_index];
        end
        held_ps += 3125;
      end
    end
  endtask
endmodule
