#!/usr/bin/env python3
import argparse
import re

import kit_models
from checklib import ROOT, Miss, check, run, work

CONTROLS = ["ll_seg_valid", "ll_seg_port", "ll_byte_en", "ll_phase", "apb_pready", "apb_pslverr", "apb_prdata"]
APB_OUTPUTS = {"apb_pready", "apb_pslverr", "apb_prdata"}


def ports(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"\(\s*((?:input|output)\b.*?)\);", text, re.S)
    if not header:
        raise Miss(f"{path}: no ANSI port list")
    found = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header[1])
    if not found:
        raise Miss(f"{path}: no ports read")
    return [(direction, width, name) for direction, width, name in found]


def bench(top, port_list):
    names = {name for _, _, name in port_list}
    missing = [name for name in CONTROLS if name not in names]
    if missing:
        raise Miss(f"{top} has no port {', '.join(missing)}")
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_bench;", "  import dsk_pkg::*;"]
    for direction, width, name in port_list:
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in port_list)});")
    lines += """
  integer rate_f16 = 0;
  integer samples = 0;
  integer total;
  integer unknown [0:6];
  realtime last_unknown [0:6];
  string names [0:6] = '{"ll_seg_valid", "ll_seg_port", "ll_byte_en", "ll_phase", "apb_pready", "apb_pslverr", "apb_prdata"};
  bit checking = 0;
  real pll_half = 0.5;
  real pclk_half = 0.5;

  task automatic sample(input integer index, input bit known);
    samples = samples + 1;
    if (!known) begin
      unknown[index] = unknown[index] + 1;
      last_unknown[index] = $realtime;
    end
  endtask

  // clocks: pll, four phy clocks a little apart, apb
  initial begin
    core_pll_clk = 0;
    forever #(pll_half) core_pll_clk = !core_pll_clk;
  end
  initial begin
    pipe0_pclk = 0;
    forever #(pclk_half) pipe0_pclk = !pipe0_pclk;
  end
  initial begin
    pipe1_pclk = 0;
    #0.13;
    forever #(pclk_half * 1.0003) pipe1_pclk = !pipe1_pclk;
  end
  initial begin
    pipe2_pclk = 0;
    #0.29;
    forever #(pclk_half * 0.9997) pipe2_pclk = !pipe2_pclk;
  end
  initial begin
    pipe3_pclk = 0;
    #0.41;
    forever #(pclk_half * 1.0001) pipe3_pclk = !pipe3_pclk;
  end
  initial begin
    apb_clk = 0;
    forever #5 apb_clk = !apb_clk;
  end

  // lanes out of idle with a changing word on every lane
  always @(posedge pipe0_pclk) pipe0_rx_data <= {8{pipe0_rx_data[31:0] * 32'd1664525 + 32'd1013904223}};
  always @(posedge pipe1_pclk) pipe1_rx_data <= {8{pipe1_rx_data[31:0] * 32'd22695477 + 32'd1}};
  always @(posedge pipe2_pclk) pipe2_rx_data <= {8{pipe2_rx_data[31:0] ^ 32'h9E37_79B9}};
  always @(posedge pipe3_pclk) pipe3_rx_data <= {8{~pipe3_rx_data[31:0]}};

  // link-layer controls on the core clock's falling edge
  always @(negedge core_pll_clk) if (checking) begin
    sample(0, !$isunknown(ll_seg_valid));
    sample(1, !$isunknown(ll_seg_port));
    sample(2, !$isunknown(ll_byte_en));
    sample(3, !$isunknown(ll_phase));
  end

  always @(negedge apb_clk) if (checking) begin
    sample(4, !$isunknown(apb_pready));
    sample(5, !$isunknown(apb_pslverr));
    sample(6, !$isunknown(apb_prdata));
  end

  task automatic apb_read(input logic [11:0] address);
    integer waited;
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited = waited + 1;
    end while (apb_pready !== 1'b1 && waited < 200);
    $display("READ %03h %08h ready %b error %b after %0d cycles", address, apb_prdata, apb_pready, apb_pslverr, waited);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  initial begin
    for (int index = 0; index < 7; index++)
      unknown[index] = 0;
    void'($value$plusargs("rate_f16=%d", rate_f16));
    pclk_half = rate_f16 ? 1.0 : 0.5;
    ctl_rate_f16 = rate_f16;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    pipe0_rx_data = {8{32'h0000_0001}};
    pipe1_rx_data = {8{32'h1234_5678}};
    pipe2_rx_data = {8{32'hCAFE_F00D}};
    pipe3_rx_data = {8{32'h0F0F_0F0F}};
    {pipe0_rx_valid, pipe1_rx_valid, pipe2_rx_valid, pipe3_rx_valid} = '1;
    {pipe0_rx_elecidle, pipe1_rx_elecidle, pipe2_rx_elecidle, pipe3_rx_elecidle} = '0;
    {core_rst_n, apb_presetn, pipe0_rst_n, pipe1_rst_n, pipe2_rst_n, pipe3_rst_n} = '0;

    // past every minimum length (16 core and pclk cycles, 4 apb cycles), then released
    #100;
    checking = 1;
    #300;
    {core_rst_n, apb_presetn, pipe0_rst_n, pipe1_rst_n, pipe2_rst_n, pipe3_rst_n} = '1;
    #500;
    apb_read(12'h000);
    apb_read(12'h004);
    #200;
    total = 0;
    for (int index = 0; index < 7; index++) begin
      total = total + unknown[index];
      if (unknown[index] != 0)
        $display("UNKNOWN %s in %0d samples, last at %0.1f ns", names[index], unknown[index], last_unknown[index]);
    end
    $display("CHECKED %0d samples, %0d unknown", samples, total);
    $finish;
  end

endmodule
""".splitlines()
    return "\n".join(lines) + "\n"


# Every register and memory starts unknown. All resets are held past their minimum lengths with the clocks running
# and the lanes toggling, then released, and two APB reads follow.
def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", nargs="?", default="rtl/deskew_station.sv")
    parser.add_argument("--rtl", default="rtl", help="folder of the design's sources")
    arguments = parser.parse_args()
    top_file = ROOT / arguments.top
    if not top_file.is_file():
        raise Miss(f"{top_file} does not exist")
    top = top_file.stem
    folder = work("reset_xcheck")
    rtl = sorted((ROOT / arguments.rtl).glob("*.sv"))
    package = [path for path in rtl if path.name == "dsk_pkg.sv"]
    if not package:
        raise Miss(f"{arguments.rtl}/dsk_pkg.sv does not exist")
    if top_file not in rtl:
        raise Miss(f"{top_file} is not among the sources in {arguments.rtl}")
    sources = package + [path for path in rtl if path not in package] + sorted((ROOT / "sim").glob("*.sv"))
    cells = kit_models.write(kit_models.used_cells(path.read_text() for path in sources), folder / "cells.v")
    (folder / "bench.sv").write_text(bench(top, ports(top_file)))
    program = folder / "bench.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "reset_xcheck_bench", *map(str, sources), str(cells),
         str(folder / "bench.sv")], folder / "compile.log", minutes=20)
    total = 0
    for rate in (0, 1):
        text = run(["vvp", "-n", str(program), f"+rate_f16={rate}"], folder / f"run_f{16 if rate else 32}.log", minutes=20)
        result = re.search(r"^CHECKED (\d+) samples, (\d+) unknown$", text, re.M)
        if not result or int(result[1]) == 0:
            raise Miss(f"the f{16 if rate else 32} run printed no result; see {folder}")
        for line in re.findall(r"^(?:UNKNOWN|READ) .*", text, re.M)[:9]:
            print(f"reset_xcheck f{16 if rate else 32}: {line}")
        print(f"reset_xcheck f{16 if rate else 32}: {result[2]} of {result[1]} samples unknown")
        total += int(result[2])
    return total == 0, f"{total}unknown"


if __name__ == "__main__":
    check("reset_xcheck", "0unknown", body)
