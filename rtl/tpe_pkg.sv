// ----------------------------------------------------------------------------
// tpe_pkg.sv
// Tier placement engine sizes and row formats
// ----------------------------------------------------------------------------

package tpe_pkg;

  // ==========================================================================
  // Access
  // ==========================================================================

  localparam int ADDR_W   = 46;
  localparam int REGION_W = 6;
  localparam int PAGE_W   = 34;
  localparam int TICK_W   = 8;
  localparam int REGIONS  = 64;

  // ==========================================================================
  // Page tracker
  // ==========================================================================

  localparam int TRK_BANKS  = 2;
  localparam int TRK_ROWS   = 2048;
  localparam int TRK_ROW_W  = 11;
  localparam int TRK_TAG_W  = 22;
  localparam int TRK_WORD_W = 39;
  localparam int QUEUES     = 8;
  localparam int QUEUE_W    = 3;
  localparam int FREQ_W     = 8;
  localparam int FOLD_DEPTH = 8;

  // tag word
  localparam int TAG_VALID_BIT = 0;
  localparam int TAG_TAG_LSB   = 1;
  localparam int TAG_REGION_LSB = 23;
  localparam int TAG_WRITE_BIT = 29;

  // meta word
  localparam int META_FREQ_LSB   = 0;
  localparam int META_EXPIRY_LSB = 8;
  localparam int META_LEVEL_LSB  = 16;
  localparam int META_NEXT_LSB   = 19;

  // ==========================================================================
  // Shadow tags
  // ==========================================================================

  localparam int SHD_WAYS    = 16;
  localparam int SHD_BANKS   = 2;
  localparam int SHD_SETS    = 256;
  localparam int SHD_SET_W   = 8;
  localparam int SHD_TAG_W   = 25;
  localparam int SHD_SLOT_W  = 32;
  localparam int WAYS_PER_RAM = 4;
  localparam int SHD_TAG_RAMS = SHD_WAYS / WAYS_PER_RAM;
  localparam int LRU_POS_W   = 4;

  // ==========================================================================
  // Histograms and selector
  // ==========================================================================

  localparam int BUCKETS     = 32;
  localparam int BUCKET_W    = 5;
  localparam int COUNTER_W   = 32;
  localparam int HIST_BANKS  = 8;
  localparam int HIST_ROW_W  = 7;
  localparam int BUDGET_W    = 28;
  localparam int RESIDENT_W  = 13;
  localparam int EXCESS_W    = 13;
  localparam int SHARE_W     = 8;

  // ==========================================================================
  // Migration command
  // ==========================================================================

  localparam int CMD_W            = 64;
  localparam logic [3:0] CMD_DEMOTE = 4'h1;

  // migration queue entry of region, page and write seen, and its depth
  localparam int MIG_ENTRY_W = REGION_W + PAGE_W + 1;
  localparam int MIG_DEPTH   = 8;
  localparam int CREDIT_W    = $clog2(MIG_DEPTH + 1);

  // ==========================================================================
  // Hashes
  // ==========================================================================

  function automatic logic [11:0] tracker_hash(input logic [PAGE_W-1:0] page);
    tracker_hash = page[11:0] ^ page[23:12] ^ {2'b00, page[33:24]};
  endfunction

  function automatic logic [8:0] shadow_hash(input logic [PAGE_W-1:0] page);
    shadow_hash = page[8:0] ^ page[17:9] ^ page[26:18] ^ {2'b00, page[33:27]};
  endfunction

  function automatic logic [6:0] sample_hash(input logic [PAGE_W-1:0] page);
    sample_hash = page[6:0] ^ page[29:23];
  endfunction

  function automatic logic [2:0] freq_level(input logic [FREQ_W-1:0] freq);
    if (freq[7])
      freq_level = 3'd7;
    else if (freq[6])
      freq_level = 3'd6;
    else if (freq[5])
      freq_level = 3'd5;
    else if (freq[4])
      freq_level = 3'd4;
    else if (freq[3])
      freq_level = 3'd3;
    else if (freq[2])
      freq_level = 3'd2;
    else if (freq[1])
      freq_level = 3'd1;
    else
      freq_level = 3'd0;
  endfunction

endpackage
