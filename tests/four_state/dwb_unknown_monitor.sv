// Unknown outputs in the top-level bench's four-state runs.
//
// A second top-level module, compiled beside ebro_dwb_tb only by the four-state check, that
// reads the bench's ports and reset state by hierarchical name. Once reset has acted, no
// handshake, attribute or scan output may be unknown, nor pix_data while pix_valid is high,
// nor the read address channel while m_axi_arvalid is high. A two-state simulator never sees
// an unknown value, so these tests say nothing there.
//
// The outputs are read on the falling clock edge, when the bench's rising-edge work and the
// design's registers have settled. A miss goes through the bench's own fail task, so that it
// prints BENCH FAIL and ends the run. Each group is a variable of its own, since Icarus takes
// any concatenation in $isunknown for unknown.
module dwb_unknown_monitor;

    logic [22:0] controls;
    logic [48:0] address;
    logic [63:0] data;

    always @(negedge ebro_dwb_tb.clk) begin
        if (ebro_dwb_tb.pass >= 0 && !ebro_dwb_tb.reset_window) begin
            controls = {ebro_dwb_tb.cmd_ready, ebro_dwb_tb.pix_valid, ebro_dwb_tb.m_axi_arvalid,
                        ebro_dwb_tb.m_axi_rready, ebro_dwb_tb.m_axi_arcache, ebro_dwb_tb.m_axi_arprot,
                        ebro_dwb_tb.m_axi_arqos, ebro_dwb_tb.scan_out};
            address = {ebro_dwb_tb.m_axi_araddr, ebro_dwb_tb.m_axi_arlen, ebro_dwb_tb.m_axi_arid};
            data = ebro_dwb_tb.pix_data;
            if ($isunknown(controls)) begin
                ebro_dwb_tb.fail($sformatf("unknown output: cmd_ready, pix_valid, m_axi_arvalid, m_axi_rready, attributes, scan_out %b",
                                           controls));
            end else if (ebro_dwb_tb.pix_valid && $isunknown(data)) begin
                ebro_dwb_tb.fail($sformatf("unknown pix_data %h while pix_valid is high", data));
            end else if (ebro_dwb_tb.m_axi_arvalid && $isunknown(address)) begin
                ebro_dwb_tb.fail($sformatf("unknown read address channel %h while m_axi_arvalid is high", address));
            end
        end
    end

endmodule
