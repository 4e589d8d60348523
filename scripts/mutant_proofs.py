#!/usr/bin/env python3
"""Equivalence proofs for surviving mutants of hank_pdc whose effect never reaches an output,
and a proof that no SRAM macro is enabled in scan shift.

Sign-off's mutant check replaces a mutant that a proof shows to change no output, but on
the whole top each survivor's proof ends at a fixed CPU limit of 20 s with an empty log. This
check proves such a mutant on the smallest part of the RTL that holds every reader of the
mutated signal: a copy of the part with the mutant is compared with the part as written,
and every output of the part must be equal in every cycle, under any input sequence, from
a start of zeros in both copies (as in sign-off's own proof). The rest of the design sees
only those outputs, so it cannot tell the copies apart. clk_cfg is modelled as clk_core
divided by two with rising edges aligned, as the design states.

The check also proves, for each SRAM wrapper, that ce_in of its macro is 0 in every cycle
in which scan_en is 1, under any inputs and from any state. The wrapper's flops are scan
flops in the netlist and hold whatever the chain shifts through them, so every flop is cut
to a free value in every cycle, and the macro is a stub that shows ce_in on its read data.
The partition's surviving mutant in the wrapper of u_coef_bank0 is the control for it.

A control mutant that does reach an output is run through the same proof, and the check
fails unless that proof finds a counterexample, so that a proof that cannot see a
difference is never taken as a pass. Any other outcome (an error, a time-out, an
undecided proof) fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hank_netlist as nl  # noqa: E402

# The AXI4-Lite register file as both parts below hold it: its ports at the part's
# boundary, and its instance
AXIL_PORTS = """  input [11:0] s_axil_awaddr, input [2:0] s_axil_awprot, input s_axil_awvalid, output s_axil_awready,
  input [31:0] s_axil_wdata, input [3:0] s_axil_wstrb, input s_axil_wvalid, output s_axil_wready,
  output [1:0] s_axil_bresp, output s_axil_bvalid, input s_axil_bready,
  input [11:0] s_axil_araddr, input [2:0] s_axil_arprot, input s_axil_arvalid, output s_axil_arready,
  output [31:0] s_axil_rdata, output [1:0] s_axil_rresp, output s_axil_rvalid, input s_axil_rready,
"""
AXIL_INSTANCE = """  {axil_registers} u_registers (.clk(clk_cfg), .reset_n(rst_cfg_n), .core_reset_n(rst_core_n),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awprot(s_axil_awprot), .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready), .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready), .control_enable(control_enable), .step_shift(step_shift),
    .smooth_shift(smooth_shift), .noise_first(noise_first), .noise_last(noise_last),
    .flush_timeout(flush_timeout), .flush_toggle(flush_toggle), .abort_toggle(abort_toggle),
    .length_error_set(length_error_set), .read_request(read_request), .read_address(read_address),
    .core_read_data(core_read_data));
"""

# The part around register_readout: the AXI4-Lite register file on clk_cfg, which is the
# only reader of core_read_data, and the readout on clk_core. Every input of the part is
# free, both resets included.
REGISTERS_SCOPE = """
module scope_{copy} (
  input rst_cfg_n, input rst_core_n,
{axil_ports}  output [3:0] control_enable, output [3:0] step_shift, output [3:0] smooth_shift,
  output [8:0] noise_first, output [8:0] noise_last, output [23:0] flush_timeout,
  output [3:0] flush_toggle, output [3:0] abort_toggle,
  output [2:0] channel_read_offset, input [127:0] channel_read_data,
  input [11:0] state, input [3:0] idle, input [3:0] length_error, output [3:0] length_error_set
);
  wire clk_core;
  wire clk_cfg;
  wire read_request;
  wire [9:0] read_address;
  wire [31:0] core_read_data;
  proof_clocks u_clocks (.clk_core(clk_core), .clk_cfg(clk_cfg));
{axil_instance}  {register_readout} u_register_readout (.clk(clk_core), .core_reset_n(rst_core_n),
    .read_request(read_request), .read_address(read_address), .core_read_data(core_read_data),
    .channel_read_offset(channel_read_offset), .channel_read_data(channel_read_data), .state(state),
    .idle(idle), .length_error(length_error), .length_error_set(length_error_set));
endmodule
"""

# The part around config_transfer: the AXI4-Lite register file, whose command toggles are
# the copy's only source, and the transfer into clk_core, whose command outputs go to the
# partitions. The core reset is held for at least 16 clk_core cycles once asserted, as the
# specification requires of each reset (Resets, Commands); every other input is free.
CONFIG_SCOPE = """
module scope_{copy} (
  input rst_cfg_n, input rst_core_n,
{axil_ports}  input [3:0] length_error_set, output read_request, output [9:0] read_address, input [31:0] core_read_data,
  output [3:0] core_enable, output [3:0] core_step_shift, output [3:0] core_smooth_shift,
  output [8:0] core_noise_first, output [8:0] core_noise_last, output [23:0] core_flush_timeout,
  output [3:0] command_flush, output [3:0] command_abort
);
  wire clk_core;
  wire clk_cfg;
  wire [3:0] control_enable;
  wire [3:0] step_shift;
  wire [3:0] smooth_shift;
  wire [8:0] noise_first;
  wire [8:0] noise_last;
  wire [23:0] flush_timeout;
  wire [3:0] flush_toggle;
  wire [3:0] abort_toggle;
  proof_clocks u_clocks (.clk_core(clk_core), .clk_cfg(clk_cfg));
  core_reset_length u_core_reset_length (.clk_core(clk_core), .rst_core_n(rst_core_n));
{axil_instance}  {config_transfer} u_config_transfer (.clk(clk_core), .core_reset_n(rst_core_n), .cfg_reset_n(rst_cfg_n),
    .control_enable(control_enable), .step_shift(step_shift), .smooth_shift(smooth_shift),
    .noise_first(noise_first), .noise_last(noise_last), .flush_timeout(flush_timeout),
    .flush_toggle(flush_toggle), .abort_toggle(abort_toggle), .core_enable(core_enable),
    .core_step_shift(core_step_shift), .core_smooth_shift(core_smooth_shift),
    .core_noise_first(core_noise_first), .core_noise_last(core_noise_last),
    .core_flush_timeout(core_flush_timeout), .command_flush(command_flush), .command_abort(command_abort));
endmodule
"""

RESET_LENGTH = """
// Once asserted, the synchronized core reset stays low for at least 16 rising edges of clk_core
module core_reset_length (input clk_core, input rst_core_n);
  reg [4:0] low_edges = 5'd0;
  always @(posedge clk_core)
    low_edges <= rst_core_n ? 5'd0 : (low_edges == 5'd16) ? 5'd16 : low_edges + 5'd1;
  always @* if (low_edges != 5'd0 && low_edges != 5'd16) assume (!rst_core_n);
endmodule
"""

CLOCKS = """
// clk_core toggles on every step of the global clock; clk_cfg rises with every other
// rising edge of clk_core
module proof_clocks (output clk_core, output clk_cfg);
  reg [1:0] phase = 2'd0;
  always @($global_clock) phase <= phase + 2'd1;
  assign clk_core = phase[0];
  assign clk_cfg = (phase == 2'd1) || (phase == 2'd2);
endmodule
"""

SCOPES = {"registers": {"modules": ["axil_registers", "register_readout"], "text": REGISTERS_SCOPE},
          "config": {"modules": ["axil_registers", "config_transfer"], "text": CONFIG_SCOPE}}

# SRAM wrappers, their macros and data widths
SRAMS = {"sram_256x64": ("fakeram_256x64", 64),
         "sram_256x128": ("fakeram_256x128", 128),
         "sram_256x256": ("fakeram7_256x256", 256)}

MACRO_STUB = """
// Every bit of the read data is ce_in, so that the proof sees the pin at the wrapper's output
module {macro} (input clk, input ce_in, input we_in, input [7:0] addr_in, input [{msb}:0] wd_in,
  output [{msb}:0] rd_out);
  assign rd_out = {{{width}{{ce_in}}}};
endmodule
"""

SHIFT_SCOPE = """
module shift_scope (input clk, input reset, input scan_en, input power_on, input access, input write,
  input [7:0] address, input [{msb}:0] write_data);
  wire [{msb}:0] read_data;
  {wrapper} u_wrapper (.clk(clk), .reset(reset), .scan_en(scan_en), .power_on(power_on), .access(access),
    .write(write), .address(address), .write_data(write_data), .read_data(read_data));
  always @* if (scan_en) assert (!read_data[0]);
endmodule
"""

# Each mutant as sign-off's mutant check describes it, and the same change written into a
# copy of its module. A patch is a list of (text, replacement) pairs, each of which must
# match exactly once.
READOUT_SEEN = ("  logic [9:0]  address_q;\n",
                "  logic [9:0]  address_q;\n  logic [9:0]  address_seen;\n"
                "  assign address_seen = {HIGH};\n")
READOUT_READERS = [("address_q[2:0]", "address_seen[2:0]"),
                   ("(address_q == ADDRESS_STATUS)", "(address_seen == ADDRESS_STATUS)"),
                   ("channel_read_data[address_q[4:3]]", "channel_read_data[address_seen[4:3]]")]
MUTANTS = [
    {"name": "25",
     "says": "rtl/register_readout.sv:30: u_register_readout.address_q[5] stuck at 0 "
             "(Yosys's $dff, pin Q, bit 5 of 10)",
     "module": "register_readout", "scope": "registers", "expect": "proved",
     "patch": [(READOUT_SEEN[0], READOUT_SEEN[1].replace("{HIGH}", "{address_q[9:6], 1'b0, address_q[4:0]}"))]
     + READOUT_READERS},
    {"name": "24",
     "says": "rtl/config_transfer.sv:49: '~core_reset_n' stuck at 0, in the logic of u_config_transfer.either_reset",
     "module": "config_transfer", "scope": "config", "expect": "proved",
     "patch": [("assign either_reset = ~core_reset_n | cfg_in_reset_q;",
                "assign either_reset = 1'b0 | cfg_in_reset_q;")]},
    {"name": "control-config",
     "says": "'cfg_in_reset_q' stuck at 0 in either_reset: a reset of clk_cfg alone fires the commands "
             "issued before it",
     "module": "config_transfer", "scope": "config", "expect": "refuted",
     "patch": [("assign either_reset = ~core_reset_n | cfg_in_reset_q;",
                "assign either_reset = ~core_reset_n | 1'b0;")]},
    {"name": "control-readout",
     "says": "u_register_readout.address_q[4] stuck at 0: a channel word of the wrong channel is returned",
     "module": "register_readout", "scope": "registers", "expect": "refuted",
     "patch": [(READOUT_SEEN[0], READOUT_SEEN[1].replace("{HIGH}", "{address_q[9:5], 1'b0, address_q[3:0]}"))]
     + READOUT_READERS},
] + [
    {"name": wrapper, "kind": "wrapper", "says": "ce_in of the macro is 0 whenever scan_en is 1, from any state",
     "module": wrapper, "scope": "shift", "expect": "proved"} for wrapper in SRAMS
] + [
    {"name": "control-shift",
     "says": "rtl/sram_256x128.sv:28: u_coefficient_store.u_coef_bank0.scan_en stuck at 0 in '~scan_en', "
             "in the logic of u_coefficient_store.u_coef_bank0.macro_enable",
     "module": "sram_256x128", "scope": "shift", "expect": "refuted",
     "patch": [("assign macro_enable = enable_q & ~scan_en;", "assign macro_enable = enable_q & ~1'b0;")]},
]


def mutated_copy(mutant, work, rtl):
    """The mutant's module, renamed and with its patch applied."""
    module = mutant["module"]
    source = rtl / f"{module}.sv"
    nl.require(source.is_file(), f"{source} does not exist")
    text = source.read_text()
    header = f"module {module} ("
    nl.require(text.count(header) == 1, f"'{header}' is not in {source} exactly once")
    text = text.replace(header, f"module {module}_mutant (")
    for old, new in mutant["patch"]:
        count = text.count(old)
        nl.require(count == 1, f"mutant {mutant['name']}: '{old.strip()}' is in {source} {count} times, not once")
        text = text.replace(old, new)
    path = work / f"{module}_mutant.sv"
    path.write_text(text)
    return path


def miter_model(mutant, work, rtl):
    """The part as written against the part with the mutant, every output equal."""
    scope = SCOPES[mutant["scope"]]
    copy = mutated_copy(mutant, work, rtl)
    text = scope["text"].replace("{axil_ports}", AXIL_PORTS).replace("{axil_instance}", AXIL_INSTANCE)
    names = {module: module for module in scope["modules"]}
    gold = text.format(copy="gold", **names)
    names[mutant["module"]] = f"{mutant['module']}_mutant"
    gate = text.format(copy="gate", **names)
    (work / "scope.v").write_text(f"// Written by scripts/mutant_proofs.py\n{CLOCKS}{RESET_LENGTH}{gold}{gate}")
    sources = [rtl / f"{module}.sv" for module in scope["modules"]] + [copy]
    script = ["read_slang " + " ".join(path.name for path in sources),
              "read_verilog -formal scope.v",
              "setattr -mod -unset top *",
              "hierarchy -check",
              "proc",
              "miter -equiv -flatten -make_assert scope_gold scope_gate miter",
              "hierarchy -top miter",
              "setundef -init -zero",
              "prep -top miter"]
    return sources, script


def shift_model(check, work, rtl):
    """One SRAM wrapper with a stub macro and free flops, and ce_in low while scan_en is high."""
    macro, width = SRAMS[check["module"]]
    if "patch" in check:
        source = mutated_copy(check, work, rtl)
        wrapper = f"{check['module']}_mutant"
    else:
        source = rtl / f"{check['module']}.sv"
        wrapper = check["module"]
    stub = work / "macro_stub.sv"
    stub.write_text("// Written by scripts/mutant_proofs.py\n"
                    + MACRO_STUB.format(macro=macro, msb=width - 1, width=width))
    (work / "scope.v").write_text("// Written by scripts/mutant_proofs.py\n"
                                  + SHIFT_SCOPE.format(wrapper=wrapper, msb=width - 1))

    # The wrapper's own assertion is a rule for its caller and fails with free inputs, so it
    # is removed before the property is read. Every flop is then cut to a value that is free
    # in every cycle, as a scan load leaves it.
    script = [f"read_slang {source.name} {stub.name}",
              "chformal -remove",
              "read_verilog -formal scope.v",
              "hierarchy -check -top shift_scope",
              "proc",
              "flatten",
              "cutpoint t:$*ff* t:$*latch*",
              "select -assert-none t:$*ff* t:$*latch* t:$mem*",
              "select -assert-count 1 t:$check t:$assert",
              "prep -top shift_scope"]
    return [source, stub], script


def prove(check, work, rtl, timeout):
    """Runs one proof; returns 'proved', 'refuted' and the step, or raises on anything else."""
    work.mkdir(parents=True, exist_ok=True)
    label = f"{check.get('kind', 'mutant')} {check['name']}"
    model = shift_model if check["scope"] == "shift" else miter_model
    sources, script = model(check, work, rtl)
    for path in sources:
        nl.require(path.is_file(), f"{path} does not exist")
    sby = work / "proof.sby"
    sby.write_text("\n".join([
        "# Written by scripts/mutant_proofs.py",
        "[options]", "mode prove", "multiclock on", "aigsmt z3", "",
        "[engines]", "abc pdr", "",
        "[script]"] + script + ["",
        "[files]"] + [str(path) for path in sources] + [str(work / "scope.v"), ""]))
    log = work / "sby.log"
    try:
        nl.run([nl.tool("sby"), "-f", str(sby)], log, timeout, cwd=work)
        ok = True
    except nl.CheckError:
        ok = False
    text = log.read_text(errors="replace") if log.is_file() else ""
    done = re.search(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)", text)
    nl.require(done, f"{label}: no verdict in {log}")
    verdict = done.group(1)
    if verdict == "PASS" and ok:
        return "proved", None
    if verdict == "FAIL":
        step = re.search(r"Checking assertions in step (\d+)\.\.\n.*BMC failed!", text)
        nl.require(step, f"{label}: the proof failed without a counterexample (log {log})")
        return "refuted", int(step.group(1))
    raise nl.CheckError(f"{label}: the proof ended {verdict} (log {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default=str(nl.SCRATCH / "mutant_proofs"), help="proof folders")
    parser.add_argument("--rtl", default=str(nl.ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    parser.add_argument("--only", help="comma-separated mutant or wrapper names (default: all)")
    parser.add_argument("--expect-proved", action="store_true",
                        help="take every chosen mutant as a survivor to be proved (a bad input for this check)")
    args = parser.parse_args()
    chosen = MUTANTS
    if args.only:
        wanted = args.only.split(",")
        unknown = set(wanted) - {mutant["name"] for mutant in MUTANTS}
        nl.require(not unknown, f"unknown names: {', '.join(sorted(unknown))}")
        chosen = [mutant for mutant in MUTANTS if mutant["name"] in wanted]
    failures = []
    proved = {"mutant": 0, "wrapper": 0}
    work = Path(args.work).resolve()
    rtl = Path(args.rtl).resolve()
    for mutant in chosen:
        kind = mutant.get("kind", "mutant")
        expect = "proved" if args.expect_proved else mutant["expect"]
        verdict, step = prove(mutant, work / mutant["name"], rtl, args.timeout)
        detail = f" (counterexample at step {step} of the global clock)" if step is not None else ""
        print(f"{kind} {mutant['name']}: {verdict}{detail}, expected {expect}: {mutant['says']}")
        if verdict != expect:
            failures.append(f"{kind} {mutant['name']} was {verdict}, expected {expect}")
        elif expect == "proved":
            proved[kind] += 1
    print(f"FIGURE mutant_survivors_proved {proved['mutant']}")
    print(f"FIGURE sram_wrappers_idle_in_shift {proved['wrapper']}")
    for failure in failures:
        print(f"fail: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    nl.run_check(main)
