// Field layouts shared by the top, the banks and the sequencer
package rsp_pkg;

  // sizes
  localparam int NUM_BANKS = 4;
  localparam int NUM_SLOTS = 256;
  localparam int ROWS = 64;
  localparam int RING_ENTRIES = 1024;
  localparam int BANK_DEPTH = 12;
  localparam int SCAN_CHAINS_PART = 4;
  localparam int SCAN_CHAINS_TOP_CORE = 3;
  localparam int SCAN_CHAINS_TOP_FAB = 1;
  localparam int SCAN_CHAINS_TOP = 5 * SCAN_CHAINS_PART + SCAN_CHAINS_TOP_CORE + SCAN_CHAINS_TOP_FAB;

  // receive descriptor, 96 bits
  localparam int RXD_W = 96;
  localparam int RXD_SLOT_LO = 0;
  localparam int RXD_GEN_LO = 8;
  localparam int RXD_PSN_LO = 24;
  localparam int RXD_ECN_LO = 32;
  localparam int RXD_TAG_LO = 34;

  // message post, 64 bits
  localparam int POST_W = 64;
  localparam int POST_SLOT_LO = 0;
  localparam int POST_GEN_LO = 8;
  localparam int POST_COUNT_LO = 24;
  localparam int POST_CTAG_LO = 33;

  // ACK at the top port, 128 bits
  localparam int ACK_W = 128;
  localparam int ACK_SACK_LO = 0;
  localparam int ACK_SLOT_LO = 64;
  localparam int ACK_GEN_LO = 72;
  localparam int ACK_PSN_LO = 88;
  localparam int ACK_TAG_LO = 96;
  localparam int ACK_ECN_LO = 120;
  localparam int ACK_FLAGS_LO = 122;

  // ACK flags
  localparam int FLAG_DUPLICATE = 0;
  localparam int FLAG_COMPLETES = 1;
  localparam int FLAG_STALE = 2;
  localparam int FLAG_OUT_OF_RANGE = 3;

  // bank op, top to bank
  localparam int OP_W = 58;
  localparam int OP_POST_BIT = 0;
  localparam int OP_ROW_LO = 1;
  localparam int OP_GEN_LO = 7;
  localparam int OP_PSN_LO = 23;
  localparam int OP_ECN_LO = 31;
  localparam int OP_TAG_LO = 33;
  localparam int OP_COUNT_LO = 23;
  localparam int OP_CTAG_LO = 32;
  localparam int OP_CSN_LO = 48;

  // bank ACK, bank to top: the port ACK without the bank number
  localparam int BACK_W = 124;
  localparam int BACK_SACK_LO = 0;
  localparam int BACK_ROW_LO = 64;
  localparam int BACK_GEN_LO = 70;
  localparam int BACK_PSN_LO = 86;
  localparam int BACK_TAG_LO = 94;
  localparam int BACK_ECN_LO = 118;
  localparam int BACK_FLAGS_LO = 120;

  // bank completion report, bank to top
  localparam int BCPR_W = 58;
  localparam int BCPR_CSN_LO = 0;
  localparam int BCPR_ROW_LO = 10;
  localparam int BCPR_GEN_LO = 16;
  localparam int BCPR_COUNT_LO = 32;
  localparam int BCPR_ERR_BIT = 41;
  localparam int BCPR_CTAG_LO = 42;

  // merged completion report, top to sequencer
  localparam int CPR_W = 60;
  localparam int CPR_CSN_LO = 0;
  localparam int CPR_SLOT_LO = 10;
  localparam int CPR_GEN_LO = 18;
  localparam int CPR_COUNT_LO = 34;
  localparam int CPR_ERR_BIT = 43;
  localparam int CPR_CTAG_LO = 44;

  // completion record, sequencer RAM word and cpl_tdata
  localparam int REC_W = 64;
  localparam int REC_CTAG_LO = 0;
  localparam int REC_SLOT_LO = 16;
  localparam int REC_GEN_LO = 24;
  localparam int REC_COUNT_LO = 40;
  localparam int REC_CSN_LO = 49;
  localparam int REC_ERR_BIT = 59;

  // context word, bank context SRAM
  localparam int CTX_EXPECTED_LO = 0;
  localparam int CTX_RECEIVED_LO = 9;
  localparam int CTX_GEN_LO = 18;
  localparam int CTX_CSN_LO = 34;
  localparam int CTX_STATE_LO = 44;
  localparam int CTX_ERR_BIT = 46;
  localparam int CTX_CTAG_LO = 47;
  localparam int CTX_SPARE_BIT = 63;

  // context states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CLEAR = 12'h008;
  localparam logic [11:0] REG_COUNT_DESC = 12'h010;
  localparam logic [11:0] REG_COUNT_ACK = 12'h014;
  localparam logic [11:0] REG_COUNT_DUP = 12'h018;
  localparam logic [11:0] REG_COUNT_STALE = 12'h01c;
  localparam logic [11:0] REG_COUNT_OOR = 12'h020;
  localparam logic [11:0] REG_COUNT_POST = 12'h024;
  localparam logic [11:0] REG_COUNT_REJECT = 12'h028;
  localparam logic [11:0] REG_COUNT_CPL = 12'h02c;
  localparam logic [31:0] ID_VALUE = 32'h5253_0100;

endpackage
