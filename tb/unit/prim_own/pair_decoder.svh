// Line recorders and frame decoder of the four pairs, included by the benches that
// define EDGE_HALF, prim_pad and errors
  // Line recorders, one per pair, sampling the middle of each bit
  logic line [PRIM_PAIRS][$];

  initial begin
    #(EDGE_HALF / 2.0);
    forever begin
      for (int pair = 0; pair < PRIM_PAIRS; pair++) line[pair].push_back(prim_pad[pair]);
      #(EDGE_HALF);
    end
  end

  logic [9:0] decode_code = '0;
  logic       decode_rd = 1'b0;
  logic [7:0] decoded;
  logic       decoded_k, code_error, disparity_error, decoded_rd;

  dec8b10b u_decoder (
    .code(decode_code), .rd_in(decode_rd), .data(decoded), .is_k(decoded_k),
    .code_error, .disparity_error, .rd_out(decoded_rd)
  );

  task automatic decode_at(input int pair, input int position, input logic rd, output logic [8:0] symbol,
                           output logic bad, output logic rd_next);
    for (int b = 0; b < 10; b++) decode_code[b] = line[pair][position + b];
    decode_rd = rd;
    #1;
    symbol  = {decoded_k, decoded};
    bad     = code_error || disparity_error;
    rd_next = decoded_rd;
  endtask

  // Next frame on a pair at or after a bit position, with its CRC checked
  task automatic next_frame(input int pair, inout int position, output logic found, output logic [383:0] bytes);
    logic [8:0]  symbol;
    logic        bad, rd, rd_next;
    logic [15:0] crc;
    int          start;
    start = -1;
    rd = 1'b0;
    found = 1'b0;
    for (; position + 520 <= line[pair].size() && start < 0; position++) begin
      for (int try_rd = 0; try_rd < 2; try_rd++) begin
        decode_at(pair, position, 1'(try_rd), symbol, bad, rd_next);
        if (!bad && symbol == {1'b1, K27_7} && start < 0) begin
          start = position;
          rd    = rd_next;
        end
      end
    end
    if (start < 0) return;
    crc = 16'hFFFF;
    for (int index = 0; index < 51; index++) begin
      decode_at(pair, start + 10 * (index + 1), rd, symbol, bad, rd_next);
      rd = rd_next;
      if (bad) begin
        $display("ERROR: pair %0d code error in symbol %0d", pair, index + 1);
        errors++;
      end
      if (index < 48) begin
        bytes[383 - 8 * index -: 8] = symbol[7:0];
        for (int i = 7; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ symbol[i]) ? 16'h1021 : 16'h0000);
      end else if (index == 48 && symbol !== {1'b0, crc[15:8]}) begin
        $display("ERROR: pair %0d CRC high byte", pair);
        errors++;
      end else if (index == 49 && symbol !== {1'b0, crc[7:0]}) begin
        $display("ERROR: pair %0d CRC low byte", pair);
        errors++;
      end else if (index == 50 && symbol !== {1'b1, K29_7}) begin
        $display("ERROR: pair %0d frame without K29.7", pair);
        errors++;
      end
    end
    position = start + 520;
    found = 1'b1;
  endtask
