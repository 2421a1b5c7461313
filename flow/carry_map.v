// $alu on CCU2C chains that nextpnr-ecp5 packs without feed-in or feed-out cells

(* techmap_celltype = "$alu" *)
module _80_alu_clean_chain (A, B, CI, BI, X, Y, CO);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH = 1;
    parameter B_WIDTH = 1;
    parameter Y_WIDTH = 1;

    (* force_downto *)
    input [A_WIDTH-1:0] A;
    (* force_downto *)
    input [B_WIDTH-1:0] B;
    input CI, BI;
    (* force_downto *)
    output [Y_WIDTH-1:0] X, Y, CO;

    parameter _TECHMAP_CONSTMSK_CI_ = 0;
    parameter _TECHMAP_CONSTVAL_CI_ = 0;

    // Short sums stay in LUTs
    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

    // Operand extension
    (* force_downto *)
    wire [Y_WIDTH-1:0] a_ext, b_ext;
    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_conv (.A(A), .Y(a_ext));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_conv (.A(B), .Y(b_ext));

    // Half-slice functions over {D,C,B,A}
    // D is high on every half, so the upper byte is the propagate LUT4 and the
    // low nibble is the generate LUT2 that the carry takes when propagate is 0.
    localparam [15:0] IN_A = 16'hAAAA, IN_B = 16'hCCCC, IN_C = 16'hF0F0, IN_D = 16'hFF00;
    localparam [15:0] LOW_PAIR = ~IN_C & ~IN_D;
    localparam [15:0] DATA_INIT = (IN_D & (IN_A ^ IN_B ^ IN_C)) | (LOW_PAIR & IN_A);
    localparam [15:0] HEAD_INIT = LOW_PAIR & (!_TECHMAP_CONSTMSK_CI_ ? IN_A :
                                              _TECHMAP_CONSTVAL_CI_ ? 16'hFFFF : 16'h0000);
    localparam [15:0] TAP_INIT = 16'h0000;

    // Chain layout
    // Half 0 is the head, halves 1 to Y_WIDTH carry the data bits and the
    // next half returns the top carry as its sum. The head never propagates,
    // so the carry arriving from the neighbouring slice is ignored and CIN
    // stays unconnected. The attributes let the flow find the chain ends
    // again after abc9, which ties them off.
    localparam HALVES = Y_WIDTH + 2;
    localparam CELLS = (HALVES + 1) / 2;

    (* force_downto *)
    wire [2*CELLS-1:0] half_a, half_b, half_c, sum;
    wire [CELLS-1:1] chain;

    assign half_a = {{2*CELLS-Y_WIDTH-1{1'b1}}, a_ext, _TECHMAP_CONSTMSK_CI_ ? 1'b1 : CI};
    assign half_b = {{2*CELLS-Y_WIDTH-1{1'b1}}, b_ext, 1'b1};
    assign half_c = {{2*CELLS-Y_WIDTH-1{1'b1}}, {Y_WIDTH{BI}}, 1'b1};

    genvar i;
    generate for (i = 0; i < CELLS; i = i + 1) begin : slice
        localparam [15:0] INIT_LOW = i == 0 ? HEAD_INIT : 2*i <= Y_WIDTH ? DATA_INIT : TAP_INIT;
        localparam [15:0] INIT_HIGH = 2*i + 1 <= Y_WIDTH ? DATA_INIT : TAP_INIT;

        if (i == 0) begin : head
            (* carry_chain, carry_head *)
            CCU2C #(
                .INIT0(INIT_LOW), .INIT1(INIT_HIGH),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) carry (
                .A0(half_a[0]), .B0(half_b[0]), .C0(half_c[0]), .D0(1'b1),
                .A1(half_a[1]), .B1(half_b[1]), .C1(half_c[1]), .D1(1'b1),
                .S0(sum[0]), .S1(sum[1]), .COUT(chain[1])
            );
        end else if (i < CELLS - 1) begin : link
            (* carry_chain *)
            CCU2C #(
                .INIT0(INIT_LOW), .INIT1(INIT_HIGH),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) carry (
                .CIN(chain[i]),
                .A0(half_a[2*i]), .B0(half_b[2*i]), .C0(half_c[2*i]), .D0(1'b1),
                .A1(half_a[2*i+1]), .B1(half_b[2*i+1]), .C1(half_c[2*i+1]), .D1(1'b1),
                .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(chain[i+1])
            );
        end else begin : tail
            (* carry_chain *)
            CCU2C #(
                .INIT0(INIT_LOW), .INIT1(INIT_HIGH),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) carry (
                .CIN(chain[i]),
                .A0(half_a[2*i]), .B0(half_b[2*i]), .C0(half_c[2*i]), .D0(1'b1),
                .A1(half_a[2*i+1]), .B1(half_b[2*i+1]), .C1(half_c[2*i+1]), .D1(1'b1),
                .S0(sum[2*i]), .S1(sum[2*i+1])
            );
        end
    end endgenerate

    // Outputs
    // A carry below the top is recovered from the next sum, because reading a
    // COUT in the fabric makes nextpnr insert a feed-out cell.
    assign X = a_ext ^ (BI ? ~b_ext : b_ext);
    assign Y = sum[Y_WIDTH:1];
    generate if (Y_WIDTH > 1) begin : lower_carry
        assign CO[Y_WIDTH-2:0] = Y[Y_WIDTH-1:1] ^ X[Y_WIDTH-1:1];
    end endgenerate
    assign CO[Y_WIDTH-1] = sum[Y_WIDTH+1];
endmodule
