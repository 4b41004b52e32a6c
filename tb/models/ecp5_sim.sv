// ECP5 primitive models for simulation
`timescale 1ps / 1ps

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  // take STOP while the clock is low so that the output never gets a runt pulse
  logic stopped = 1'b0;
  always @(negedge ECLKI) stopped <= STOP;
  assign ECLKO = ECLKI && !stopped;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  initial if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV 2.0 only");

  logic divided = 1'b0;
  always @(posedge CLKI or posedge RST)
    if (RST) divided <= 1'b0;
    else     divided <= !divided;
  assign CDIVX = divided;

  wire unused = ALIGNWD;
endmodule

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  localparam int STEP_PS = 25;
  localparam int MAX_TAP = 127;

  int   tap = DEL_VALUE;
  logic moved = 1'b0;

  // count moves
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) begin
      tap = DEL_VALUE;
    end else if (!DIRECTION) begin
      if (tap < MAX_TAP) tap = tap + 1;
    end else begin
      if (tap > 0) tap = tap - 1;
    end
    moved = !moved;
  end

  assign CFLAG = (!DIRECTION && tap == MAX_TAP) || (DIRECTION && tap == 0);

  // delay the input as a transport line
  initial Z = 1'b0;
  always @(A) Z <= #(tap * STEP_PS) A;

  wire [0:0] unused = moved;
endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
  // A bit that changed within the window around its sampling edge comes out random.
  localparam int SETUP_PS = 100;
  localparam int HOLD_PS  = 100;

  time        last_change = 0;
  logic [3:0] shift = '0;

  always @(D) last_change = $time;

  task automatic sample();
    time  edge_time;
    logic value;
    edge_time = $time;
    value     = D;
    #(HOLD_PS);
    if (last_change + SETUP_PS > edge_time && last_change != 0) value = 1'($urandom);
    shift = {shift[2:0], value};
  endtask

  always @(posedge ECLK) sample();
  always @(negedge ECLK) sample();

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= '0;
    else     {Q0, Q1, Q2, Q3} <= shift;

  wire unused = ALIGNWD;
endmodule
