// Shared widths and field layouts of Cichlid-TSDF.
package tsdf_pkg;

  // STREAMS
  localparam int LANES      = 4;
  localparam int BEAT_W     = 256;
  localparam int WORD_W     = 64;
  localparam int VOXEL_W    = 32;
  localparam int DBEAT_W    = 128;
  localparam int BI_USER_W  = 57;
  localparam int BO_USER_W  = 37;
  localparam int LD_USER_W  = 57;

  // HEADER FIELDS
  localparam int COORD_W    = 12;
  localparam int ROW_W      = 10;
  localparam int COL_W      = 9;
  localparam int HDR_BX     = 0;
  localparam int HDR_BY     = 12;
  localparam int HDR_BZ     = 24;
  localparam int HDR_VLO    = 36;
  localparam int HDR_VHI    = 46;
  localparam int HDR_FLAG   = 56;  // frame_start on bi_user, err on ld_user

  // DEPTH READS
  localparam int PORTS      = 8;
  localparam int SEQ_W      = 5;
  localparam int DEPTH_W    = 16;
  localparam int RQ_CREDITS = 16;
  localparam int LD_CREDITS = 8;
  localparam int DN_CREDITS = 16;
  localparam int DL_CREDITS = 8;
  localparam int DEPTH_LAG  = 7;   // block frames that may start ahead of their depth frames
  localparam int LAG_W      = 3;
  localparam int BANKS      = 16;
  localparam int BANK_AW    = 8;

  // CONFIGURATION
  localparam int CF_AW      = 5;
  localparam int CF_WORDS   = 20;
  localparam int CF_FRAME   = 0;
  localparam int CF_TRUNC   = 1;
  localparam int CF_TRCP    = 2;
  localparam int CF_WEIGHT  = 3;
  localparam int CF_FX      = 4;
  localparam int CF_FY      = 5;
  localparam int CF_CX      = 6;
  localparam int CF_CY      = 7;
  localparam int CF_R00     = 8;
  localparam int CF_T0      = 17;

  // ARITHMETIC
  localparam int POS_W      = 48;

  // PRESENTATION
  // Slot of a request port that presents entry 0 or 1, given the port's grants of the
  // previous cycle. The port and the word match both read it.
  function automatic logic [1:0] presented_slot(input logic [1:0] granted, input int entry);
    unique case (granted)
      2'b00:   return (entry == 0) ? 2'd0 : 2'd1;
      2'b01:   return (entry == 0) ? 2'd1 : 2'd2;
      2'b10:   return (entry == 0) ? 2'd0 : 2'd2;
      default: return (entry == 0) ? 2'd2 : 2'd3;
    endcase
  endfunction

endpackage
