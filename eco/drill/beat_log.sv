// Report beat log of the ECO drill bench

`timescale 1ns / 1ps

module drill_beat_log;

  integer file = 0;
  string  path;

  initial begin
    if (!$value$plusargs("beat_log=%s", path)) path = "beats.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("ERROR cannot write the beat log %s", path);
      $finish;
    end
  end

  // Write each beat that the MAC model takes, as it takes it
  always @(posedge chebec_cbf_tb.core_clk) begin
    if (chebec_cbf_tb.core_rst_n === 1'b1 && chebec_cbf_tb.rpt_valid === 1'b1 && chebec_cbf_tb.rpt_ready === 1'b1) begin
      $fdisplay(file, "%b %h", chebec_cbf_tb.rpt_last, chebec_cbf_tb.rpt_data);
      $fflush(file);
    end
  end

endmodule
