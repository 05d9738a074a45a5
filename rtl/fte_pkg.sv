// Shared sizes and constants of the echo equalizer.
package fte_pkg;

  // SIZING
  parameter int TAPS = 4;                 // floating taps per direction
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

endpackage
