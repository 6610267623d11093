// MAC receiver of the report port

`timescale 1ns / 1ps

module cbf_mac_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         accept,
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic         rpt_last,
  input  logic [255:0] rpt_data
);

  localparam int MAX_BEATS = 1024;

  // Partly received report, cleared only by this block's own reset input
  logic [255:0] partial [0:MAX_BEATS-1];
  int           partial_beats = 0;

  // Complete reports handed to the checker
  logic [255:0] report_q [$];
  int           report_beats_q [$];
  longint       report_cycle_q [$];

  longint       beats_total = 0;
  int           discarded_reports = 0;
  int           discarded_beats = 0;
  int           overflow = 0;

  assign rpt_ready = accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      // Drop a report cut by the reset, as the interface requires
      if (partial_beats != 0) begin
        discarded_reports = discarded_reports + 1;
        discarded_beats = discarded_beats + partial_beats;
        $display("[%0d] receiver: reset drops a partial report of %0d beats", cycle, partial_beats);
      end
      partial_beats = 0;
    end else if (rpt_valid && rpt_ready) begin
      beats_total = beats_total + 1;
      if (partial_beats < MAX_BEATS) begin
        partial[partial_beats] = rpt_data;
        partial_beats = partial_beats + 1;
      end else begin
        overflow = overflow + 1;
      end

      // Hand over a complete report
      if (rpt_last) begin
        for (int i = 0; i < partial_beats; i++)
          report_q.push_back(partial[i]);
        report_beats_q.push_back(partial_beats);
        report_cycle_q.push_back(cycle);
        partial_beats = 0;
      end
    end
  end

endmodule
