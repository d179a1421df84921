import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The host port's crossings in miniature, with the register and instance names
# of the RTL: synchronized status and toggles, and the held answer word,
# request address and queue pointer.
HOST = """
module small_registers (input logic clk_sys62, input logic [1:0] irq_set, output logic queue_overflow);
  logic [1:0] irq_status;
  always_ff @(posedge clk_sys62) irq_status <= irq_status | irq_set;
  assign queue_overflow = irq_status[1];
endmodule

module small_target (input logic qspi_sclk, input logic clk_sys62, input logic rst_qspi, input logic rst_link,
                     input logic queue_overflow, input logic load_read, input logic [23:0] address_in,
                     input logic request_done, input logic refuse_event, input logic [31:0] request_rdata,
                     output logic [3:0] transmit_nibble, output logic [23:0] pending_address);
  logic        overflow_sync, refused_sync, refused_seen, refused_flag, refused_echo, refused_toggle;
  logic [31:0] read_data;
  logic [23:0] read_address;

  sync_bit overflow_stage (.clk(qspi_sclk), .rst(rst_qspi), .d(queue_overflow), .q(overflow_sync));
  sync_bit refused_stage (.clk(qspi_sclk), .rst(rst_qspi), .d(refused_toggle), .q(refused_sync));
  sync_bit echo_stage (.clk(clk_sys62), .rst(rst_link), .d(refused_seen), .q(refused_echo));

  always_ff @(posedge qspi_sclk) begin
    read_address    <= address_in;
    refused_seen    <= refused_sync;
    refused_flag    <= refused_sync != refused_seen;
    transmit_nibble <= load_read ? read_data[31:28] : {overflow_sync, refused_flag, 2'b10};
  end

  always_ff @(posedge clk_sys62) begin
    if (request_done) read_data <= request_rdata;
    pending_address <= read_address;
    if (refused_toggle == refused_echo && refuse_event) refused_toggle <= ~refused_toggle;
  end
endmodule

module small_queue (input logic qspi_sclk, input logic clk_sys62, input logic rst_qspi, input logic rst_link,
                    input logic commit, output logic [10:0] read_limit);
  logic        visible_toggle, visible_sync, acknowledge_toggle, acknowledge_sync;
  logic [10:0] visible_pointer;

  sync_bit visible_stage (.clk(qspi_sclk), .rst(rst_qspi), .d(visible_toggle), .q(visible_sync));
  sync_bit acknowledge_stage (.clk(clk_sys62), .rst(rst_link), .d(acknowledge_toggle), .q(acknowledge_sync));

  always_ff @(posedge clk_sys62) begin
    if (visible_toggle == acknowledge_sync && commit) begin
      visible_pointer <= visible_pointer + 11'd1;
      visible_toggle  <= ~visible_toggle;
    end
  end

  always_ff @(posedge qspi_sclk) begin
    if (visible_sync != acknowledge_toggle) begin
      acknowledge_toggle <= visible_sync;
      read_limit         <= visible_pointer;
    end
  end
endmodule

module small_host (input logic qspi_sclk, input logic clk_sys62, input logic rst_qspi, input logic rst_link,
                   input logic [1:0] irq_set, input logic load_read, input logic [23:0] address_in,
                   input logic request_done, input logic refuse_event, input logic [31:0] request_rdata,
                   input logic commit, output logic [3:0] transmit_nibble, output logic [23:0] pending_address,
                   output logic [10:0] read_limit);
  logic queue_overflow;

  small_registers registers (.clk_sys62(clk_sys62), .irq_set(irq_set), .queue_overflow(queue_overflow));
  small_target target (.*);
  small_queue queue (.*);
endmodule

module crossing (input logic qspi_sclk, input logic clk_sys62, input logic rst_qspi, input logic rst_link,
                 input logic [1:0] irq_set, input logic load_read, input logic [23:0] address_in,
                 input logic request_done, input logic refuse_event, input logic [31:0] request_rdata,
                 input logic commit, output logic [3:0] transmit_nibble, output logic [23:0] pending_address,
                 output logic [10:0] read_limit);
  small_host host (.*);
endmodule
"""

STAGE = r"sync_bit\s+{}\s*\(\s*\.clk\([^)]*\),\s*\.rst\([^)]*\),\s*\.d\(([^)]*)\),\s*\.q\(([^)]*)\)\s*\);"


def without_stage(text, instance):
    """The text with one sync_bit instance replaced by a plain wire."""
    changed, count = re.subn(STAGE.format(instance), r"assign \2 = \1;", text)
    assert count == 1, f"no single sync_bit {instance} in the source"
    return changed


def synthesize(tmp_path, sources, top):
    netlist = tmp_path / f"{top}.json"
    names = " ".join(str(source) for source in sources)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {names} --top {top}; "
                    f"synth_ecp5 -nowidelut -top {top} -json {netlist}"],
                   check=True, env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    return netlist


def check(netlist, top):
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_crossings.py"), str(netlist),
                           "--top", top, "--list"], capture_output=True, text=True)


def small_host(tmp_path, text):
    source = tmp_path / "host.sv"
    source.write_text(text)
    return check(synthesize(tmp_path, [ROOT / "rtl/sync_bit.sv", source], "crossing"), "crossing")


# MINIATURE HOST PORT
def test_host_synchronized_and_held_passes(tmp_path):
    result = small_host(tmp_path, HOST)
    assert result.returncode == 0, result.stdout + result.stderr
    for register in ("host.target.transmit_nibble", "host.target.pending_address", "host.queue.read_limit"):
        assert f"held  {register}" in result.stdout, result.stdout


@pytest.mark.parametrize("stage, sink", [
    ("overflow_stage", "host.target.transmit_nibble"),
    ("refused_stage", "host.target.refused_seen"),
    ("visible_stage", "host.queue.acknowledge_toggle"),
])
def test_host_synchronizer_removed_fails(tmp_path, stage, sink):
    result = small_host(tmp_path, without_stage(HOST, stage))
    assert result.returncode != 0, result.stdout
    assert f"UNCHECKED {sink}" in result.stdout, result.stdout


def test_removed_synchronizer_outside_the_host_fails(tmp_path):
    # The same fault outside the host port's names, which no waiver covers,
    # shows that the check sees the miniature's crossing at all.
    text = without_stage(HOST, "overflow_stage").replace("small_host host", "small_host port")
    result = small_host(tmp_path, text)
    assert result.returncode != 0, result.stdout
    assert "UNCHECKED port.target.transmit_nibble" in result.stdout, result.stdout


# REAL HOST PORT
# The host port is synthesized alone, in about 5 s, under its instance name in
# the top level. Synthesis names some registers after a neighbouring net, so
# the wrapper's nets are given names under host (host.port.snap_advance), as
# the nets at the host port's boundary have in the full design.
HOST_SOURCES = ["chorus_pkg.sv", "sync_bit.sv", "global_regs.sv", "meas_queue.sv", "qspi_target.sv", "host_port.sv"]
PORT = re.compile(r"((?:input|output)\s+logic\s+(?:\[[^\]]*\]\s*)?)(\w+)")


def host_port(tmp_path, changes=None):
    """Check a netlist of the host port, with the named RTL files replaced by
    the changed texts."""
    changes = changes or {}
    sources = []
    for name in HOST_SOURCES:
        if name in changes:
            (tmp_path / name).write_text(changes[name])
            sources.append(tmp_path / name)
        else:
            sources.append(ROOT / "rtl" / name)

    text = (ROOT / "rtl/host_port.sv").read_text()
    ports = re.search(r"module host_port \((.*?)\);", text, re.DOTALL).group(1)
    names = [match.group(2) for match in PORT.finditer(ports)]
    declarations = PORT.sub(lambda match: f"{match.group(1)}\\host.port.{match.group(2)} ", ports)
    connections = ", ".join(f".{name}(\\host.port.{name} )" for name in names)
    wrapper = tmp_path / "wrapper.sv"
    wrapper.write_text(f"module crossing ({declarations});\n  host_port host ({connections});\nendmodule\n")
    return check(synthesize(tmp_path, sources + [wrapper], "crossing"), "crossing")


def test_real_host_port_passes(tmp_path):
    result = host_port(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sync  host.target.overflow_stage.meta" in result.stdout, result.stdout


def test_real_host_port_without_overflow_stage_fails(tmp_path):
    target = without_stage((ROOT / "rtl/qspi_target.sv").read_text(), "overflow_stage")
    result = host_port(tmp_path, {"qspi_target.sv": target})
    assert result.returncode != 0, result.stdout
    assert "UNCHECKED host.target.transmit_nibble" in result.stdout, result.stdout
