// Output groups of suni_ibc checked for unknowns
// Control outputs are the handshakes and responses of every port. Data outputs are the engine
// responses (zero while rsp_valid is low), the AXI payload, which the interface promises never to
// be unknown after reset, and the register read data. The scan outputs are in neither group,
// because outside shift they show the last flop of each chain, which no reset reaches.

localparam int CONTROL_OUTPUTS = 4 * 4 + 6;

logic [CONTROL_OUTPUTS-1:0] control_outputs;
string control_names [CONTROL_OUTPUTS];

assign control_outputs = {eng_wr_ready, eng_rd_ready, eng_rsp_valid, eng_rsp_err,
                          axi_awvalid, axi_wvalid, axi_wlast, axi_bready, ahb_hreadyout, ahb_hresp};

initial begin
  for (int engine = 0; engine < 4; engine++) begin
    control_names[18 + engine] = $sformatf("eng%0d_wr_ready", engine);
    control_names[14 + engine] = $sformatf("eng%0d_rd_ready", engine);
    control_names[10 + engine] = $sformatf("eng%0d_rsp_valid", engine);
    control_names[6 + engine] = $sformatf("eng%0d_rsp_err", engine);
  end
  control_names[5] = "axi_awvalid";
  control_names[4] = "axi_wvalid";
  control_names[3] = "axi_wlast";
  control_names[2] = "axi_bready";
  control_names[1] = "ahb_hreadyout";
  control_names[0] = "ahb_hresp";
end

function automatic string unknown_controls();
  string names;
  names = "";
  for (int number = CONTROL_OUTPUTS - 1; number >= 0; number--) begin
    if ($isunknown(control_outputs[number])) begin
      names = {names, " ", control_names[number], "=", $sformatf("%b", control_outputs[number])};
    end
  end
  return names;
endfunction

function automatic string unknown_data();
  string names;
  names = "";
  for (int engine = 0; engine < 4; engine++) begin
    if ($isunknown(eng_rsp_data[engine])) begin
      names = {names, $sformatf(" eng%0d_rsp_data", engine)};
    end
  end
  if ($isunknown(axi_awaddr)) names = {names, " axi_awaddr"};
  if ($isunknown(axi_awlen)) names = {names, " axi_awlen"};
  if ($isunknown(axi_wdata)) names = {names, " axi_wdata"};
  if ($isunknown(axi_wstrb)) names = {names, " axi_wstrb"};
  if ($isunknown(ahb_hrdata)) names = {names, " ahb_hrdata"};
  return names;
endfunction

// rsp_err and rsp_data are zero in every cycle in which rsp_valid is low
function automatic string idle_responses_not_zero();
  string names;
  names = "";
  for (int engine = 0; engine < 4; engine++) begin
    if (eng_rsp_valid[engine] === 1'b0 && (eng_rsp_err[engine] !== 1'b0 || eng_rsp_data[engine] !== '0)) begin
      names = {names, $sformatf(" eng%0d", engine)};
    end
  end
  return names;
endfunction
