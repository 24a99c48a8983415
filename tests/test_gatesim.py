"""Scan shift simulation on small stitched netlists of kit cells"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCAN_SIM = ROOT / "tests" / "gatesim" / "scan_sim.py"
TILE_REGISTERS = 5
TOP_REGISTERS = 2

TILE_PORTS = """\
 input sym_clk;
 input sym_rst_n;
 input enable;
 input in_valid;
 input [31:0] in_data;
 input [127:0] taps;
 output out_valid;
 output [11:0] out_data;
 output echo_valid;
 output [31:0] echo_data;
 input [127:0] adc_in;
 output [127:0] adc_out;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
"""

TOP_PORTS = """\
 input sym_clk;
 input apb_clk;
 input sym_rst_n;
 input apb_rst_n;
 input eq0_valid;
 input eq1_valid;
 input eq2_valid;
 input eq3_valid;
 input [31:0] eq0_data;
 input [31:0] eq1_data;
 input [31:0] eq2_data;
 input [31:0] eq3_data;
 output pcs0_valid;
 output pcs1_valid;
 output pcs2_valid;
 output pcs3_valid;
 output [11:0] pcs0_data;
 output [11:0] pcs1_data;
 output [11:0] pcs2_data;
 output [11:0] pcs3_data;
 input [127:0] adc_in;
 output [127:0] adc_out;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input scan_en;
 input scan_mode;
 input [8:0] scan_in;
 output [8:0] scan_out;
"""


def port_names(declarations):
    return ", ".join(line.split()[-1].rstrip(";") for line in declarations.splitlines())


def chain(lines, index, count, clocks, data, first_net):
    """Registers of one chain in the style of the flow's stitching, ending in a lock-up latch"""
    lines.append(f" sg13g2_buf_8 scan_enable_{index}_cell (.A(scan_en),\n    .X(scan_enable_{index}));")
    net = first_net
    for position in range(count):
        following = f"\\chain_{index}.q[{position}] "
        clock = clocks[position % len(clocks)]
        lines.append(f" sg13g2_sdfrbpq_1 \\chain_{index}.register[{position}]$_DFF_PN0_  (.Q({following}),\n"
                     f"    .CLK({clock}),\n    .RESET_B(one),\n    .SCD({net}),\n"
                     f"    .D({data}[{position}]),\n    .SCE(scan_enable_{index}));")
        net = following
        if index == 3 and position == 1:
            lines.append(f" sg13g2_dlygate4sd3_1 hold_{index}_cell (.A({net}),\n    .X(hold_{index}));")
            net = f"hold_{index}"
    lines.append(f" sg13g2_dllrq_1 lockup_{index}_cell (.D({net}),\n    .GATE_N({clocks[-1]}),\n"
                 f"    .RESET_B(one),\n    .Q(lockup_{index}));")
    return f"lockup_{index}"


def tile_netlist():
    lines = [f"module tcd_tile ({port_names(TILE_PORTS)});", TILE_PORTS]
    lines.append(" sg13g2_tiehi tie (.L_HI(one));")
    lines.append(" sg13g2_slgcp_1 gate (.GCLK(core_clk),\n    .GATE(enable),\n    .CLK(sym_clk),\n    .SCE(scan_mode));")
    for index in range(8):
        lines.append(f" sg13g2_buf_1 input{index} (.A(scan_in[{index}]),\n    .X(chain_in_{index}));")
        last = chain(lines, index, TILE_REGISTERS, ["sym_clk", "core_clk"], "in_data", f"chain_in_{index}")
        lines.append(f" sg13g2_buf_1 output{index} (.A({last}),\n    .X(scan_out[{index}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist():
    """The flow's order: each chain enters the tiles from scan_in, then runs
    through the top's own registers into a lock-up latch before scan_out"""
    lines = [f"module tcd_top ({port_names(TOP_PORTS)});", TOP_PORTS]
    lines.append(" sg13g2_tiehi tie (.L_HI(one));")
    hops = [f"scan_in[{index}]" for index in range(8)]
    for tile in range(4):
        outputs = [f"\\scan_chain[{8 * tile + index}] " for index in range(8)]
        lines.append(f" tcd_tile u_tile{tile} (.sym_clk(sym_clk),\n    .sym_rst_n(sym_rst_n),\n    .enable(1'b0),\n"
                     f"    .scan_en(scan_en),\n    .scan_mode(scan_mode),\n"
                     f"    .scan_in({{{', '.join(reversed(hops))}}}),\n"
                     f"    .scan_out({{{', '.join(reversed(outputs))}}}));")
        hops = outputs
    for index in range(8):
        last = chain(lines, index, TOP_REGISTERS, ["sym_clk"], "eq0_data", hops[index])
        lines.append(f" sg13g2_buf_1 output{index} (.A({last}),\n    .X(scan_out[{index}]));")
    last = chain(lines, 8, 4, ["apb_clk"], "apb_pwdata", "scan_in[8]")
    lines.append(f" sg13g2_buf_1 output8 (.A({last}),\n    .X(scan_out[8]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, level, tile_text=None, top_text=None, broken=False):
    tile = tmp_path / "tcd_tile.v"
    tile.write_text(tile_text or tile_netlist())
    command = [sys.executable, str(SCAN_SIM), "--level", level, "--out", str(tmp_path / "run")]
    if level == "tcd_top":
        top = tmp_path / "tcd_top.v"
        top.write_text(top_text or top_netlist())
        command += ["--netlist", str(top), "--tile-netlist", str(tile)]
    else:
        command += ["--netlist", str(tile)]
    if broken:
        command.append("--broken")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def failing_chains(result):
    return {line.split()[0]: line for line in result.stdout.splitlines() if "FAIL" in line}


@pytest.mark.parametrize("level", ["tcd_tile", "tcd_top"])
def test_chains_shift_their_length(tmp_path, level):
    result = run(tmp_path, level)
    assert result.returncode == 0
    lengths = [int(line.split()[5]) for line in result.stdout.splitlines() if line.split()[:1] and line.split()[0].isdigit()]
    if level == "tcd_tile":
        assert lengths == [TILE_REGISTERS] * 8
    else:
        assert lengths == [TOP_REGISTERS + 4 * TILE_REGISTERS] * 8 + [4]


@pytest.mark.parametrize("level", ["tcd_tile", "tcd_top"])
def test_broken_chains_fail(tmp_path, level):
    result = run(tmp_path, level, broken=True)
    assert result.returncode == 0
    assert "broken chains [2, 5, 6]: detected" in result.stdout
    assert set(failing_chains(result)) == {"2", "5", "6"}


def test_unchained_register_fails(tmp_path):
    spare = (" sg13g2_sdfrbpq_1 spare (.Q(spare_q),\n    .CLK(sym_clk),\n    .RESET_B(one),\n"
             "    .SCD(spare_q),\n    .D(enable),\n    .SCE(scan_en));\nendmodule")
    result = run(tmp_path, "tcd_tile", tile_text=tile_netlist().replace("endmodule", spare))
    assert result.returncode == 1
    assert "1 registers on no chain" in result.stdout


def test_mixed_clocks_and_missing_latch_fail(tmp_path):
    top = top_netlist().replace("\\chain_1.q[0] ),\n    .CLK(sym_clk)", "\\chain_1.q[0] ),\n    .CLK(apb_clk)", 1)
    tile = re.sub(r" sg13g2_dllrq_1 lockup_4_cell .*?;\n", "", tile_netlist(), flags=re.S)
    tile = tile.replace(".A(lockup_4)", f".A(\\chain_4.q[{TILE_REGISTERS - 1}] )")
    result = run(tmp_path, "tcd_top", tile_text=tile, top_text=top)
    assert result.returncode == 1
    failing = failing_chains(result)
    assert set(failing) == {"1", "4"}
    assert "clocks" in failing["1"]
    assert "no lock-up latch" in failing["4"]


def test_top_registers_without_latch_fail(tmp_path):
    top = re.sub(r" sg13g2_dllrq_1 lockup_5_cell .*?;\n", "", top_netlist(), flags=re.S)
    top = top.replace(".A(lockup_5)", f".A(\\chain_5.q[{TOP_REGISTERS - 1}] )")
    result = run(tmp_path, "tcd_top", top_text=top)
    assert result.returncode == 1
    assert "no lock-up latch before scan_out[5]" in failing_chains(result)["5"]
