// Shared sizes and constants of the echo equalizer.
package fte_pkg;

  // SIZING
  parameter int TAPS = 3;                 // floating taps per direction
  parameter int SYMBOLS = 50;             // symbols per word
  parameter int SCAN_CHAINS = 16;

  // DELAYS
  parameter int DELAY_MIN = 100;          // shortest tap delay in UI
  parameter int DELAY_MAX = 611;          // longest tap delay in UI
  parameter int DELAY_BITS = 10;
  parameter int BANKS = 16;
  parameter int BINS = 32;                // bins per bank

  // WORD FORMATS
  parameter int SAMPLE_BITS = 8;
  parameter int COEF_BITS = 8;            // local canceler coefficient, integer LSB
  parameter int COEF_FRAC = 4;            // LMS fraction bits below the coefficient
  parameter int TX_COEF_BITS = 6;         // partner-requested transmit coefficient
  parameter int ACC_BITS = 23;

  // PIPELINE
  parameter int CORR_LAG = 1;             // correlator words behind the canceler
  parameter int RX_LATENCY = 4;           // serdes_rx_data edge to pcs_rx_data edge
  parameter int TX_LATENCY = 4;           // pcs_tx_data edge to serdes_tx_data edge
  parameter int REFILL_WORDS = 13;        // words after an enable with every tap masked
  parameter int TX_HISTORY_WORDS = 14;    // transmit symbol history

  // RECEIVE PATH
  parameter int CFULL_BITS = COEF_BITS + COEF_FRAC;  // local tap coefficient with its LMS fraction
  parameter int LEVEL_BITS = 8;           // LEVEL.A
  parameter int LMS_LAG = 5;              // words from an LMS step to the first word that uses it
  parameter int SELECT_WORDS = 12;        // decision words that a tap select reaches
  parameter int DEC_WORDS = 16;           // decision history depth
  parameter int ERR_WORDS = 15;           // error-sign history depth
  parameter int ABS_WORD_BITS = 17;       // sum of abs(e) over one word

  // CORRELATOR SEQUENCE
  parameter int PHASE_BITS = 5;
  parameter int WINDOW = SYMBOLS + BANKS - 1;   // symbols of the shifted window shared by the banks
  parameter int EPOCH_BITS = 16;
  parameter int MEAN_BITS = 16;
  parameter int SUM_ABS_BITS = 40;
  parameter int EPOCH_SHIFT_MIN = 2;
  parameter int EPOCH_SHIFT_MAX = 14;
  parameter int COEF_SUM_BITS = COEF_BITS + EPOCH_SHIFT_MAX;  // sum of c over the sweeps of one epoch

endpackage
