// Datapath latencies and CORDIC constants
package dsc_pkg;

  localparam int MAP_LATENCY = 4;
  localparam int INTERP_LATENCY = 6;
  localparam int BLEND_LATENCY = 7;

  function automatic int cordic_latency(int f);
    return f + 8;
  endfunction

  // CORDIC angle step T_n in units of 2^-16 rad
  function automatic int atan_step(int n);
    case (n)
      0: return 51472;
      1: return 30386;
      2: return 16055;
      3: return 8150;
      4: return 4091;
      5: return 2047;
      6: return 1024;
      7: return 512;
      8: return 256;
      9: return 128;
      10: return 64;
      11: return 32;
      12: return 16;
      13: return 8;
      14: return 4;
      15: return 2;
      16: return 1;
      default: return 0;
    endcase
  endfunction

endpackage
