`default_nettype none
// ============================================================================
// lenc_base_matrix.v : LDPC matrix prototypes of IEEE Std 802.11, Annex F
// ============================================================================

module lenc_base_matrix (
  input  wire [1:0] length,
  input  wire [1:0] rate,
  input  wire [3:0] row,
  input  wire [4:0] column,
  output wire       present,
  output wire [6:0] shift
);

  // ==========================================================================
  // Codes
  // ==========================================================================
  localparam [3:0] CODE_648_1_2  = 4'b00_00;
  localparam [3:0] CODE_648_2_3  = 4'b00_01;
  localparam [3:0] CODE_648_3_4  = 4'b00_10;
  localparam [3:0] CODE_648_5_6  = 4'b00_11;
  localparam [3:0] CODE_1296_1_2 = 4'b01_00;
  localparam [3:0] CODE_1296_2_3 = 4'b01_01;
  localparam [3:0] CODE_1296_3_4 = 4'b01_10;
  localparam [3:0] CODE_1296_5_6 = 4'b01_11;
  localparam [3:0] CODE_1944_1_2 = 4'b10_00;
  localparam [3:0] CODE_1944_2_3 = 4'b10_01;
  localparam [3:0] CODE_1944_3_4 = 4'b10_10;
  localparam [3:0] CODE_1944_5_6 = 4'b10_11;

  // A blank entry of the standard's figures is a zero sub-matrix.
  localparam [6:0] NONE = 7'd127;

  // ==========================================================================
  // Prototype rows, column 0 first
  // ==========================================================================
  reg [167:0] entries;

  always @* begin
    case ({length, rate, row})
      // n = 648, rate 1/2
      {CODE_648_1_2, 4'd0}:   entries = {7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  7'd0,  NONE,  NONE,  7'd0,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd1}:   entries = {7'd22, 7'd0,  NONE,  NONE,  7'd17, NONE,  7'd0,  7'd0,  7'd12, NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd2}:   entries = {7'd6,  NONE,  7'd0,  NONE,  7'd10, NONE,  NONE,  NONE,  7'd24, NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd3}:   entries = {7'd2,  NONE,  NONE,  7'd0,  7'd20, NONE,  NONE,  NONE,  7'd25, 7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd4}:   entries = {7'd23, NONE,  NONE,  NONE,  7'd3,  NONE,  NONE,  NONE,  7'd0,  NONE,  7'd9,  7'd11, NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd5}:   entries = {7'd24, NONE,  7'd23, 7'd1,  7'd17, NONE,  7'd3,  NONE,  7'd10, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd6}:   entries = {7'd25, NONE,  NONE,  NONE,  7'd8,  NONE,  NONE,  NONE,  7'd7,  7'd18, NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd7}:   entries = {7'd13, 7'd24, NONE,  NONE,  7'd0,  NONE,  7'd8,  NONE,  7'd6,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_648_1_2, 4'd8}:   entries = {7'd7,  7'd20, NONE,  7'd16, 7'd22, 7'd10, NONE,  NONE,  7'd23, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_648_1_2, 4'd9}:   entries = {7'd11, NONE,  NONE,  NONE,  7'd19, NONE,  NONE,  NONE,  7'd13, NONE,  7'd3,  7'd17, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_648_1_2, 4'd10}:  entries = {7'd25, NONE,  7'd8,  NONE,  7'd23, 7'd18, NONE,  7'd14, 7'd9,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_648_1_2, 4'd11}:  entries = {7'd3,  NONE,  NONE,  NONE,  7'd16, NONE,  NONE,  7'd2,  7'd25, 7'd5,  NONE,  NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 648, rate 2/3
      {CODE_648_2_3, 4'd0}:   entries = {7'd25, 7'd26, 7'd14, NONE,  7'd20, NONE,  7'd2,  NONE,  7'd4,  NONE,  NONE,  7'd8,  NONE,  7'd16, NONE,  7'd18, 7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_2_3, 4'd1}:   entries = {7'd10, 7'd9,  7'd15, 7'd11, NONE,  7'd0,  NONE,  7'd1,  NONE,  NONE,  7'd18, NONE,  7'd8,  NONE,  7'd10, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_2_3, 4'd2}:   entries = {7'd16, 7'd2,  7'd20, 7'd26, 7'd21, NONE,  7'd6,  NONE,  7'd1,  7'd26, NONE,  7'd7,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_2_3, 4'd3}:   entries = {7'd10, 7'd13, 7'd5,  7'd0,  NONE,  7'd3,  NONE,  7'd7,  NONE,  NONE,  7'd26, NONE,  NONE,  7'd13, NONE,  7'd16, NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_648_2_3, 4'd4}:   entries = {7'd23, 7'd14, 7'd24, NONE,  7'd12, NONE,  7'd19, NONE,  7'd17, NONE,  NONE,  NONE,  7'd20, NONE,  7'd21, NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_648_2_3, 4'd5}:   entries = {7'd6,  7'd22, 7'd9,  7'd20, NONE,  7'd25, NONE,  7'd17, NONE,  7'd8,  NONE,  7'd14, NONE,  7'd18, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_648_2_3, 4'd6}:   entries = {7'd14, 7'd23, 7'd21, 7'd11, 7'd20, NONE,  7'd24, NONE,  7'd18, NONE,  7'd19, NONE,  NONE,  NONE,  NONE,  7'd22, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_648_2_3, 4'd7}:   entries = {7'd17, 7'd11, 7'd11, 7'd20, NONE,  7'd21, NONE,  7'd26, NONE,  7'd3,  NONE,  NONE,  7'd18, NONE,  7'd26, NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 648, rate 3/4
      {CODE_648_3_4, 4'd0}:   entries = {7'd16, 7'd17, 7'd22, 7'd24, 7'd9,  7'd3,  7'd14, NONE,  7'd4,  7'd2,  7'd7,  NONE,  7'd26, NONE,  7'd2,  NONE,  7'd21, NONE,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_648_3_4, 4'd1}:   entries = {7'd25, 7'd12, 7'd12, 7'd3,  7'd3,  7'd26, 7'd6,  7'd21, NONE,  7'd15, 7'd22, NONE,  7'd15, NONE,  7'd4,  NONE,  NONE,  7'd16, NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_648_3_4, 4'd2}:   entries = {7'd25, 7'd18, 7'd26, 7'd16, 7'd22, 7'd23, 7'd9,  NONE,  7'd0,  NONE,  7'd4,  NONE,  7'd4,  NONE,  7'd8,  7'd23, 7'd11, NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_648_3_4, 4'd3}:   entries = {7'd9,  7'd7,  7'd0,  7'd1,  7'd17, NONE,  NONE,  7'd7,  7'd3,  NONE,  7'd3,  7'd23, NONE,  7'd16, NONE,  NONE,  7'd21, NONE,  7'd0,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_648_3_4, 4'd4}:   entries = {7'd24, 7'd5,  7'd26, 7'd7,  7'd1,  NONE,  NONE,  7'd15, 7'd24, 7'd15, NONE,  7'd8,  NONE,  7'd13, NONE,  7'd13, NONE,  7'd11, NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_648_3_4, 4'd5}:   entries = {7'd2,  7'd2,  7'd19, 7'd14, 7'd24, 7'd1,  7'd15, 7'd19, NONE,  7'd21, NONE,  7'd2,  NONE,  7'd24, NONE,  7'd3,  NONE,  7'd2,  7'd1,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 648, rate 5/6
      {CODE_648_5_6, 4'd0}:   entries = {7'd17, 7'd13, 7'd8,  7'd21, 7'd9,  7'd3,  7'd18, 7'd12, 7'd10, 7'd0,  7'd4,  7'd15, 7'd19, 7'd2,  7'd5,  7'd10, 7'd26, 7'd19, 7'd13, 7'd13, 7'd1,  7'd0,  NONE,  NONE};
      {CODE_648_5_6, 4'd1}:   entries = {7'd3,  7'd12, 7'd11, 7'd14, 7'd11, 7'd25, 7'd5,  7'd18, 7'd0,  7'd9,  7'd2,  7'd26, 7'd26, 7'd10, 7'd24, 7'd7,  7'd14, 7'd20, 7'd4,  7'd2,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_648_5_6, 4'd2}:   entries = {7'd22, 7'd16, 7'd4,  7'd3,  7'd10, 7'd21, 7'd12, 7'd5,  7'd21, 7'd14, 7'd19, 7'd5,  NONE,  7'd8,  7'd5,  7'd18, 7'd11, 7'd5,  7'd5,  7'd15, 7'd0,  NONE,  7'd0,  7'd0};
      {CODE_648_5_6, 4'd3}:   entries = {7'd7,  7'd7,  7'd14, 7'd14, 7'd4,  7'd16, 7'd16, 7'd24, 7'd24, 7'd10, 7'd1,  7'd7,  7'd15, 7'd6,  7'd10, 7'd26, 7'd8,  7'd18, 7'd21, 7'd14, 7'd1,  NONE,  NONE,  7'd0};

      // n = 1296, rate 1/2
      {CODE_1296_1_2, 4'd0}:  entries = {7'd40, NONE,  NONE,  NONE,  7'd22, NONE,  7'd49, 7'd23, 7'd43, NONE,  NONE,  NONE,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd1}:  entries = {7'd50, 7'd1,  NONE,  NONE,  7'd48, 7'd35, NONE,  NONE,  7'd13, NONE,  7'd30, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd2}:  entries = {7'd39, 7'd50, NONE,  NONE,  7'd4,  NONE,  7'd2,  NONE,  NONE,  NONE,  NONE,  7'd49, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd3}:  entries = {7'd33, NONE,  NONE,  7'd38, 7'd37, NONE,  NONE,  7'd4,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd4}:  entries = {7'd45, NONE,  NONE,  NONE,  7'd0,  7'd22, NONE,  NONE,  7'd20, 7'd42, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd5}:  entries = {7'd51, NONE,  NONE,  7'd48, 7'd35, NONE,  NONE,  NONE,  7'd44, NONE,  7'd18, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd6}:  entries = {7'd47, 7'd11, NONE,  NONE,  NONE,  7'd17, NONE,  NONE,  7'd51, NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd7}:  entries = {7'd5,  NONE,  7'd25, NONE,  7'd6,  NONE,  7'd45, NONE,  7'd13, 7'd40, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_1296_1_2, 4'd8}:  entries = {7'd33, NONE,  NONE,  7'd34, 7'd24, NONE,  NONE,  NONE,  7'd23, NONE,  NONE,  7'd46, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_1296_1_2, 4'd9}:  entries = {7'd1,  NONE,  7'd27, NONE,  7'd1,  NONE,  NONE,  NONE,  7'd38, NONE,  7'd44, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1296_1_2, 4'd10}: entries = {NONE,  7'd18, NONE,  NONE,  7'd23, NONE,  NONE,  7'd8,  7'd0,  7'd35, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_1296_1_2, 4'd11}: entries = {7'd49, NONE,  7'd17, NONE,  7'd30, NONE,  NONE,  NONE,  7'd34, NONE,  NONE,  7'd19, 7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 1296, rate 2/3
      {CODE_1296_2_3, 4'd0}:  entries = {7'd39, 7'd31, 7'd22, 7'd43, NONE,  7'd40, 7'd4,  NONE,  7'd11, NONE,  NONE,  7'd50, NONE,  NONE,  NONE,  7'd6,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_2_3, 4'd1}:  entries = {7'd25, 7'd52, 7'd41, 7'd2,  7'd6,  NONE,  7'd14, NONE,  7'd34, NONE,  NONE,  NONE,  7'd24, NONE,  7'd37, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_2_3, 4'd2}:  entries = {7'd43, 7'd31, 7'd29, 7'd0,  7'd21, NONE,  7'd28, NONE,  NONE,  7'd2,  NONE,  NONE,  7'd7,  NONE,  7'd17, NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_2_3, 4'd3}:  entries = {7'd20, 7'd33, 7'd48, NONE,  7'd4,  7'd13, NONE,  7'd26, NONE,  NONE,  7'd22, NONE,  NONE,  7'd46, 7'd42, NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_1296_2_3, 4'd4}:  entries = {7'd45, 7'd7,  7'd18, 7'd51, 7'd12, 7'd25, NONE,  NONE,  NONE,  7'd50, NONE,  NONE,  7'd5,  NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_1296_2_3, 4'd5}:  entries = {7'd35, 7'd40, 7'd32, 7'd16, 7'd5,  NONE,  NONE,  7'd18, NONE,  NONE,  7'd43, 7'd51, NONE,  7'd32, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1296_2_3, 4'd6}:  entries = {7'd9,  7'd24, 7'd13, 7'd22, 7'd28, NONE,  NONE,  7'd37, NONE,  NONE,  7'd25, NONE,  NONE,  7'd52, NONE,  7'd13, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_1296_2_3, 4'd7}:  entries = {7'd32, 7'd22, 7'd4,  7'd21, 7'd16, NONE,  NONE,  NONE,  7'd27, 7'd28, NONE,  7'd38, NONE,  NONE,  NONE,  7'd8,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 1296, rate 3/4
      {CODE_1296_3_4, 4'd0}:  entries = {7'd39, 7'd40, 7'd51, 7'd41, 7'd3,  7'd29, 7'd8,  7'd36, NONE,  7'd14, NONE,  7'd6,  NONE,  7'd33, NONE,  7'd11, NONE,  7'd4,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_1296_3_4, 4'd1}:  entries = {7'd48, 7'd21, 7'd47, 7'd9,  7'd48, 7'd35, 7'd51, NONE,  7'd38, NONE,  7'd28, NONE,  7'd34, NONE,  7'd50, NONE,  7'd50, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_1296_3_4, 4'd2}:  entries = {7'd30, 7'd39, 7'd28, 7'd42, 7'd50, 7'd39, 7'd5,  7'd17, NONE,  7'd6,  NONE,  7'd18, NONE,  7'd20, NONE,  7'd15, NONE,  7'd40, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_1296_3_4, 4'd3}:  entries = {7'd29, 7'd0,  7'd1,  7'd43, 7'd36, 7'd30, 7'd47, NONE,  7'd49, NONE,  7'd47, NONE,  7'd3,  NONE,  7'd35, NONE,  7'd34, NONE,  7'd0,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1296_3_4, 4'd4}:  entries = {7'd1,  7'd32, 7'd11, 7'd23, 7'd10, 7'd44, 7'd12, 7'd7,  NONE,  7'd48, NONE,  7'd4,  NONE,  7'd9,  NONE,  7'd17, NONE,  7'd16, NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_1296_3_4, 4'd5}:  entries = {7'd13, 7'd7,  7'd15, 7'd47, 7'd23, 7'd16, 7'd47, NONE,  7'd43, NONE,  7'd29, NONE,  7'd52, NONE,  7'd2,  NONE,  7'd53, NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 1296, rate 5/6
      {CODE_1296_5_6, 4'd0}:  entries = {7'd48, 7'd29, 7'd37, 7'd52, 7'd2,  7'd16, 7'd6,  7'd14, 7'd53, 7'd31, 7'd34, 7'd5,  7'd18, 7'd42, 7'd53, 7'd31, 7'd45, NONE,  7'd46, 7'd52, 7'd1,  7'd0,  NONE,  NONE};
      {CODE_1296_5_6, 4'd1}:  entries = {7'd17, 7'd4,  7'd30, 7'd7,  7'd43, 7'd11, 7'd24, 7'd6,  7'd14, 7'd21, 7'd6,  7'd39, 7'd17, 7'd40, 7'd47, 7'd7,  7'd15, 7'd41, 7'd19, NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1296_5_6, 4'd2}:  entries = {7'd7,  7'd2,  7'd51, 7'd31, 7'd46, 7'd23, 7'd16, 7'd11, 7'd53, 7'd40, 7'd10, 7'd7,  7'd46, 7'd53, 7'd33, 7'd35, NONE,  7'd25, 7'd35, 7'd38, 7'd0,  NONE,  7'd0,  7'd0};
      {CODE_1296_5_6, 4'd3}:  entries = {7'd19, 7'd48, 7'd41, 7'd1,  7'd10, 7'd7,  7'd36, 7'd47, 7'd5,  7'd29, 7'd52, 7'd52, 7'd31, 7'd10, 7'd26, 7'd6,  7'd3,  7'd2,  NONE,  7'd51, 7'd1,  NONE,  NONE,  7'd0};

      // n = 1944, rate 1/2
      {CODE_1944_1_2, 4'd0}:  entries = {7'd57, NONE,  NONE,  NONE,  7'd50, NONE,  7'd11, NONE,  7'd50, NONE,  7'd79, NONE,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd1}:  entries = {7'd3,  NONE,  7'd28, NONE,  7'd0,  NONE,  NONE,  NONE,  7'd55, 7'd7,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd2}:  entries = {7'd30, NONE,  NONE,  NONE,  7'd24, 7'd37, NONE,  NONE,  7'd56, 7'd14, NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd3}:  entries = {7'd62, 7'd53, NONE,  NONE,  7'd53, NONE,  NONE,  7'd3,  7'd35, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd4}:  entries = {7'd40, NONE,  NONE,  7'd20, 7'd66, NONE,  NONE,  7'd22, 7'd28, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd5}:  entries = {7'd0,  NONE,  NONE,  NONE,  7'd8,  NONE,  7'd42, NONE,  7'd50, NONE,  NONE,  7'd8,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd6}:  entries = {7'd69, 7'd79, 7'd79, NONE,  NONE,  NONE,  7'd56, NONE,  7'd52, NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd7}:  entries = {7'd65, NONE,  NONE,  NONE,  7'd38, 7'd57, NONE,  NONE,  7'd72, NONE,  7'd27, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_1944_1_2, 4'd8}:  entries = {7'd64, NONE,  NONE,  NONE,  7'd14, 7'd52, NONE,  NONE,  7'd30, NONE,  NONE,  7'd32, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_1944_1_2, 4'd9}:  entries = {NONE,  7'd45, NONE,  7'd70, 7'd0,  NONE,  NONE,  NONE,  7'd77, 7'd9,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1944_1_2, 4'd10}: entries = {7'd2,  7'd56, NONE,  7'd57, 7'd35, NONE,  NONE,  NONE,  NONE,  NONE,  7'd12, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_1944_1_2, 4'd11}: entries = {7'd24, NONE,  7'd61, NONE,  7'd60, NONE,  NONE,  7'd27, 7'd51, NONE,  NONE,  7'd16, 7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 1944, rate 2/3
      {CODE_1944_2_3, 4'd0}:  entries = {7'd61, 7'd75, 7'd4,  7'd63, 7'd56, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd8,  NONE,  7'd2,  7'd17, 7'd25, 7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_2_3, 4'd1}:  entries = {7'd56, 7'd74, 7'd77, 7'd20, NONE,  NONE,  NONE,  7'd64, 7'd24, 7'd4,  7'd67, NONE,  7'd7,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_2_3, 4'd2}:  entries = {7'd28, 7'd21, 7'd68, 7'd10, 7'd7,  7'd14, 7'd65, NONE,  NONE,  NONE,  7'd23, NONE,  NONE,  NONE,  7'd75, NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_2_3, 4'd3}:  entries = {7'd48, 7'd38, 7'd43, 7'd78, 7'd76, NONE,  NONE,  NONE,  NONE,  7'd5,  7'd36, NONE,  7'd15, 7'd72, NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_1944_2_3, 4'd4}:  entries = {7'd40, 7'd2,  7'd53, 7'd25, NONE,  7'd52, 7'd62, NONE,  7'd20, NONE,  NONE,  7'd44, NONE,  NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_1944_2_3, 4'd5}:  entries = {7'd69, 7'd23, 7'd64, 7'd10, 7'd22, NONE,  7'd21, NONE,  NONE,  NONE,  NONE,  NONE,  7'd68, 7'd23, 7'd29, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1944_2_3, 4'd6}:  entries = {7'd12, 7'd0,  7'd68, 7'd20, 7'd55, 7'd61, NONE,  7'd40, NONE,  NONE,  NONE,  7'd52, NONE,  NONE,  NONE,  7'd44, NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_1944_2_3, 4'd7}:  entries = {7'd58, 7'd8,  7'd34, 7'd64, 7'd78, NONE,  NONE,  7'd11, 7'd78, 7'd24, NONE,  NONE,  NONE,  NONE,  NONE,  7'd58, 7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 1944, rate 3/4
      {CODE_1944_3_4, 4'd0}:  entries = {7'd48, 7'd29, 7'd28, 7'd39, 7'd9,  7'd61, NONE,  NONE,  NONE,  7'd63, 7'd45, 7'd80, NONE,  NONE,  NONE,  7'd37, 7'd32, 7'd22, 7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE};
      {CODE_1944_3_4, 4'd1}:  entries = {7'd4,  7'd49, 7'd42, 7'd48, 7'd11, 7'd30, NONE,  NONE,  NONE,  7'd49, 7'd17, 7'd41, 7'd37, 7'd15, NONE,  7'd54, NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
      {CODE_1944_3_4, 4'd2}:  entries = {7'd35, 7'd76, 7'd78, 7'd51, 7'd37, 7'd35, 7'd21, NONE,  7'd17, 7'd64, NONE,  NONE,  NONE,  7'd59, 7'd7,  NONE,  NONE,  7'd32, NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
      {CODE_1944_3_4, 4'd3}:  entries = {7'd9,  7'd65, 7'd44, 7'd9,  7'd54, 7'd56, 7'd73, 7'd34, 7'd42, NONE,  NONE,  NONE,  7'd35, NONE,  NONE,  NONE,  7'd46, 7'd39, 7'd0,  NONE,  NONE,  7'd0,  7'd0,  NONE};
      {CODE_1944_3_4, 4'd4}:  entries = {7'd3,  7'd62, 7'd7,  7'd80, 7'd68, 7'd26, NONE,  7'd80, 7'd55, NONE,  7'd36, NONE,  7'd26, NONE,  7'd9,  NONE,  7'd72, NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
      {CODE_1944_3_4, 4'd5}:  entries = {7'd26, 7'd75, 7'd33, 7'd21, 7'd69, 7'd59, 7'd3,  7'd38, NONE,  NONE,  NONE,  7'd35, NONE,  7'd62, 7'd36, 7'd26, NONE,  NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  7'd0};

      // n = 1944, rate 5/6
      {CODE_1944_5_6, 4'd0}:  entries = {7'd13, 7'd48, 7'd80, 7'd66, 7'd4,  7'd74, 7'd7,  7'd30, 7'd76, 7'd52, 7'd37, 7'd60, NONE,  7'd49, 7'd73, 7'd31, 7'd74, 7'd73, 7'd23, NONE,  7'd1,  7'd0,  NONE,  NONE};
      {CODE_1944_5_6, 4'd1}:  entries = {7'd69, 7'd63, 7'd74, 7'd56, 7'd64, 7'd77, 7'd57, 7'd65, 7'd6,  7'd16, 7'd51, NONE,  7'd64, NONE,  7'd68, 7'd9,  7'd48, 7'd62, 7'd54, 7'd27, NONE,  7'd0,  7'd0,  NONE};
      {CODE_1944_5_6, 4'd2}:  entries = {7'd51, 7'd15, 7'd0,  7'd80, 7'd24, 7'd25, 7'd42, 7'd54, 7'd44, 7'd71, 7'd71, 7'd9,  7'd67, 7'd35, NONE,  7'd58, NONE,  7'd29, NONE,  7'd53, 7'd0,  NONE,  7'd0,  7'd0};
      {CODE_1944_5_6, 4'd3}:  entries = {7'd16, 7'd29, 7'd36, 7'd41, 7'd44, 7'd56, 7'd59, 7'd37, 7'd50, 7'd24, NONE,  7'd65, 7'd4,  7'd65, 7'd52, NONE,  7'd4,  NONE,  7'd73, 7'd52, 7'd1,  NONE,  NONE,  7'd0};

      default:                entries = {24{NONE}};
    endcase
  end

  // ==========================================================================
  // Entry of the column
  // ==========================================================================
  // Columns 24 to 31 read as zero sub-matrices.
  wire [223:0] columns = {entries, {8{NONE}}};
  wire [6:0]   entry   = columns[(5'd31 - column) * 7 +: 7];

  assign present = (entry != NONE);
  assign shift   = present ? entry : 7'd0;

endmodule

`default_nettype wire
