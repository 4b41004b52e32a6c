// Window table of the check cases
package ctrl_pkg;

  localparam int N_WINDOWS = 2;

  typedef struct packed {
    logic [15:0] base;
    logic [15:0] mask;
  } window_t;

  function automatic window_t window(input int w);
    case (w)
      0:       return '{16'h1000, 16'hF000};   // 4,096 words
      default: return '{16'h4000, 16'hE000};   // 8,192 words
    endcase
  endfunction

endpackage
