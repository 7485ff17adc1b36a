// Sardana-GLM top level
//
// The units are chained as the data flows: pixel input, product generator, line accumulators, block-sum banks,
// window combiner, solver and coefficient output, with the register block beside them on both clocks. The top
// holds only the pix_clk reset synchronizer and the wiring. scan_out stays low until the chains are stitched.
module sardana_glm (
  // Pixel input
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pix_valid,
  input  logic [119:0] pix_data,
  input  logic         pix_line_start,
  input  logic         pix_swath_start,
  input  logic         pix_swath_end,

  // Coefficient output
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [127:0] coef_data,
  output logic [1:0]   coef_channel,
  output logic [5:0]   coef_window,
  output logic         coef_last,
  output logic         coef_flat,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CONTEXTS = 3;
  localparam int WINDOWS = 3;

  logic         rst;

  // Configuration in force
  logic         cfg_enable;
  logic [31:0]  cfg_floor;

  // Beat stream
  logic         beat_valid;
  logic [119:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_column;
  logic [3:0]   beat_line;
  logic [3:0]   beat_row;

  // Pixel input events
  logic         row_abandon;
  logic [3:0]   abandon_row;
  logic         window_row_start;
  logic [3:0]   window_upper_row;
  logic [3:0]   window_lower_row;
  logic [31:0]  window_row_floor;
  logic         marker_error;
  logic         swath_done;
  logic         lines_discarded;
  logic [4:0]   lines_discarded_count;

  // Terms
  logic         term_valid;
  logic         term_first;
  logic         term_last;
  logic [5:0]   term_column;
  logic [3:0]   term_line;
  logic [3:0]   term_row;
  logic [314:0] term_products;
  logic [65:0]  term_channels;

  // Line sums
  logic         sum_valid;
  logic [5:0]   sum_column;
  logic [3:0]   sum_line;
  logic [3:0]   sum_row;
  logic [359:0] sum_products;
  logic [83:0]  sum_channels;

  // Bank writes and combiner reads
  logic         write_done;
  logic         write_bank;
  logic [5:0]   write_column;
  logic [3:0]   write_row;
  logic [3:0]   write_line;
  logic         read_request;
  logic [5:0]   read_column;
  logic         read_grant;
  logic [587:0] read_data_bank0;
  logic [587:0] read_data_bank1;

  // Windows
  logic         window_valid;
  logic [767:0] window_values;
  logic [5:0]   window_column;
  logic [31:0]  window_floor;
  logic         set_free;
  logic         window_dropped;
  logic [5:0]   dropped_count;

  // Results
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [1:0]   result_channel;
  logic [5:0]   result_window;
  logic         result_last;
  logic         result_flat;
  logic         window_done;
  logic         flat_done;

  // Busy
  logic         pixel_busy;
  logic         combiner_busy;
  logic         solver_busy;
  logic         output_busy;
  logic         busy;

  // pix_clk reset
  glm_reset_sync u_reset_sync (
    .clk           (pix_clk),
    .reset_n_async (pix_rst_n),
    .rst           (rst)
  );

  // Pixel input
  glm_pixel_in u_pixel_in (
    .clk                   (pix_clk),
    .rst                   (rst),
    .test_enable           (scan_en),
    .pix_valid             (pix_valid),
    .pix_data              (pix_data),
    .pix_line_start        (pix_line_start),
    .pix_swath_start       (pix_swath_start),
    .pix_swath_end         (pix_swath_end),
    .cfg_enable            (cfg_enable),
    .cfg_floor             (cfg_floor),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_column           (beat_column),
    .beat_line             (beat_line),
    .beat_row              (beat_row),
    .row_abandon           (row_abandon),
    .abandon_row           (abandon_row),
    .window_row_start      (window_row_start),
    .window_upper_row      (window_upper_row),
    .window_lower_row      (window_lower_row),
    .window_floor          (window_row_floor),
    .marker_error          (marker_error),
    .swath_done            (swath_done),
    .lines_discarded       (lines_discarded),
    .lines_discarded_count (lines_discarded_count),
    .busy                  (pixel_busy)
  );

  // Product generator
  glm_product_gen u_product_gen (
    .clk           (pix_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_column   (beat_column),
    .beat_line     (beat_line),
    .beat_row      (beat_row),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last),
    .term_column   (term_column),
    .term_line     (term_line),
    .term_row      (term_row),
    .term_products (term_products),
    .term_channels (term_channels)
  );

  // Line accumulators
  glm_line_acc u_line_acc (
    .clk           (pix_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last),
    .term_column   (term_column),
    .term_line     (term_line),
    .term_row      (term_row),
    .term_products (term_products),
    .term_channels (term_channels),
    .sum_valid     (sum_valid),
    .sum_column    (sum_column),
    .sum_line      (sum_line),
    .sum_row       (sum_row),
    .sum_products  (sum_products),
    .sum_channels  (sum_channels)
  );

  // Block-sum banks
  glm_block_bank u_block_bank (
    .clk             (pix_clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .sum_valid       (sum_valid),
    .sum_column      (sum_column),
    .sum_line        (sum_line),
    .sum_row         (sum_row),
    .sum_products    (sum_products),
    .sum_channels    (sum_channels),
    .read_request    (read_request),
    .read_column     (read_column),
    .read_grant      (read_grant),
    .read_data_bank0 (read_data_bank0),
    .read_data_bank1 (read_data_bank1),
    .write_done      (write_done),
    .write_bank      (write_bank),
    .write_column    (write_column),
    .write_row       (write_row),
    .write_line      (write_line)
  );

  // Window combiner
  glm_window_comb #(
    .CREDITS (CONTEXTS * WINDOWS)
  ) u_window_comb (
    .clk              (pix_clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .window_row_start (window_row_start),
    .window_upper_row (window_upper_row),
    .window_lower_row (window_lower_row),
    .window_row_floor (window_row_floor),
    .row_abandon      (row_abandon),
    .abandon_row      (abandon_row),
    .write_done       (write_done),
    .write_bank       (write_bank),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_line       (write_line),
    .read_request     (read_request),
    .read_column      (read_column),
    .read_grant       (read_grant),
    .read_data_bank0  (read_data_bank0),
    .read_data_bank1  (read_data_bank1),
    .window_valid     (window_valid),
    .window_values    (window_values),
    .window_column    (window_column),
    .window_floor     (window_floor),
    .set_free         (set_free),
    .window_dropped   (window_dropped),
    .dropped_count    (dropped_count),
    .busy             (combiner_busy)
  );

  // Solver
  glm_solver #(
    .CONTEXTS (CONTEXTS),
    .WINDOWS  (WINDOWS)
  ) u_solver (
    .clk            (pix_clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .window_valid   (window_valid),
    .window_values  (window_values),
    .window_column  (window_column),
    .window_floor   (window_floor),
    .set_free       (set_free),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_channel (result_channel),
    .result_window  (result_window),
    .result_last    (result_last),
    .result_flat    (result_flat),
    .busy           (solver_busy)
  );

  // Coefficient output
  glm_coef_out u_coef_out (
    .clk            (pix_clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_channel (result_channel),
    .result_window  (result_window),
    .result_last    (result_last),
    .result_flat    (result_flat),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_channel   (coef_channel),
    .coef_window    (coef_window),
    .coef_last      (coef_last),
    .coef_flat      (coef_flat),
    .window_done    (window_done),
    .flat_done      (flat_done),
    .busy           (output_busy)
  );

  assign busy = pixel_busy | combiner_busy | solver_busy | output_busy;

  // Registers
  glm_ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .irq                   (irq),
    .clk                   (pix_clk),
    .rst                   (rst),
    .test_enable           (scan_en),
    .marker_error          (marker_error),
    .swath_done            (swath_done),
    .lines_discarded       (lines_discarded),
    .lines_discarded_count (lines_discarded_count),
    .window_done           (window_done),
    .flat_done             (flat_done),
    .window_dropped        (window_dropped),
    .dropped_count         (dropped_count),
    .busy                  (busy),
    .cfg_enable            (cfg_enable),
    .cfg_floor             (cfg_floor)
  );

  assign scan_out = '0;

endmodule
