#!/usr/bin/env python3
"""Build the host bench on copies of the RTL with one planted fault each and check that the named test fails."""
import argparse
import pathlib
import shutil
import subprocess
import sys

# file, original text, replacement, test that must fail, fault; a list of edits where one fault needs several
MUTANTS = [
    ([("rtl/host/regbus.v",
       "ends the access in the next cycle\n                    target_in_reset <= target_in_reset || |(target_domain & domain_in_reset);",
       "ends the access in the next cycle\n                    target_in_reset <= target_in_reset;"),
      ("rtl/host/domain_bridge.v",
       "        else if (waiting) begin\n            if (domain_in_reset) begin",
       "        else if (waiting) begin\n            if (1'b0) begin")],
     None, None, "r9", "pending access not ended when its domain's reset asserts"),
    ("rtl/host/regbus.v",
     "            if (request_seen != seen) begin\n                seen <= request_seen;\n                answer_toggle",
     "            if (1'b0) begin\n                seen <= request_seen;\n                answer_toggle",
     "first", "command handed over during a reset kept for later"),
    ("rtl/host/counter_bank.v",
     "copy <= running;",
     "copy <= running + step;",
     "counters", "event of the latch cycle put in the copy"),
    ("rtl/host/fir_coef_port.v",
     "localparam [4:0] LAST_STROBE = 5'd31;",
     "localparam [4:0] LAST_STROBE = 5'd30;",
     "fir", "swap completes on the 31st strobe"),
    ("rtl/host/host_block.v",
     "regbus #(.TIMEOUT(16)) bus",
     "regbus #(.TIMEOUT(17)) bus",
     "timeout", "bus timeout of 17 cycles"),
    ("rtl/host/domain_bridge.v",
     "            end else if (unanswered) begin",
     "            end else if (1'b0) begin",
     "r9", "bridge sends again while an access is unanswered"),
    ("rtl/host/host_block.v",
     "        .STEP(16)",
     "        .STEP(8)",
     "r9", "edge clock restart steps 8 cycles apart"),
    ("rtl/host/sys_registers.v",
     "irq_status <= (irq_status & ~irq_clear) | irq_events;",
     "irq_status <= (irq_status | irq_events) & ~irq_clear;",
     "registers", "W1C clear wins over an event in the same cycle"),
    ("rtl/host/held_crossing.v",
     "if (!loaded || change_seen != change_taken) begin",
     "if (change_seen != change_taken) begin",
     "r9", "deskew taps not taken again after a domain reset"),
    ("rtl/host/qspi_port.v",
     "localparam [5:0] STATUS_EDGE = 6'd21;",
     "localparam [5:0] STATUS_EDGE = 6'd22;",
     "registers", "status launched one edge late"),
    ("rtl/host/sys_registers.v",
     "RLS_K: rls_k <= held_data[3] ? 4'd8 : held_data[3:0];",
     "RLS_K: rls_k <= held_data[3:0];",
     "rls-k", "RLS_K above 8 kept instead of read back as 8"),
    ("rtl/host/sys_registers.v",
     "rls_k <= 4'd6;",
     "rls_k <= 4'd8;",
     "rls-k", "RLS_K reset value 8"),
    ("rtl/host/sys_registers.v",
     "bus_wdata[3:0] < 4'd4,",
     "bus_wdata[3:0] < 4'd3,",
     "rls-k", "RLS_K 3 accepted"),
    ("rtl/host/snapshot_buffer.v",
     "if (counted && left == 15'd1) begin",
     "if (counted && left == 15'd0) begin",
     "snapshot", "capture ends one pair after SNAP_POST"),
    ("rtl/host/snapshot_buffer.v",
     "take_valid <= pair_valid && adc_in_reset == 2'b00;",
     "take_valid <= pair_valid;",
     "snapshot", "pairs captured while an ADC domain is in reset"),
    ("rtl/host/snapshot_buffer.v",
     "wire still_triggered = triggered && !arm_seen;",
     "wire still_triggered = triggered;",
     "snapshot", "ARM while armed keeps TRIGGERED"),
    ("rtl/host/snapshot_buffer.v",
     "            2'd2: event_seen <= uncorrectable;",
     "            2'd2: event_seen <= uncorrectable || los_entry;",
     "snapshot", "loss of signal triggers with the uncorrectable source"),
    ("rtl/host/snapshot_buffer.v",
     "rdata <= address[0] ?",
     "rdata <= !address[0] ?",
     "snapshot", "branches swapped in the window"),
    ("rtl/host/sys_registers.v",
     "else if (snap_armed && !snap_done) begin",
     "else if (1'b0) begin",
     "snapshot", "window read during a capture answered"),
    ("rtl/host/snapshot_buffer.v",
     "        if (rst) begin\n            armed <= 1'b0;",
     "        if (1'b0) begin\n            armed <= 1'b0;",
     "snapshot-reset", "clk_sys reset leaves the capture running"),
    ("rtl/host/phy_management.v",
     "read ? 18'h0 : {2'b10, write_data}};",
     "read ? 18'h0 : {2'b11, write_data}};",
     "mdio", "write turnaround 11"),
    ("rtl/host/phy_management.v",
     "if (reading && bit_index >= FIRST_READ_BIT + 6'd2)",
     "if (reading && bit_index >= FIRST_READ_BIT + 6'd3)",
     "mdio", "first read data bit not shifted in"),
    ("rtl/host/phy_management.v",
     "mdio_oe <= !(reading && bit_index >= FIRST_READ_BIT - 6'd1);",
     "mdio_oe <= !(reading && bit_index >= FIRST_READ_BIT);",
     "mdio", "station drives the first turnaround bit of a read"),
    ("rtl/host/host_block.v",
     "phy_management #(.HALF(25)) management",
     "phy_management #(.HALF(24)) management",
     "mdio", "MDC at 2.6 MHz"),
    ("rtl/host/phy_management.v",
     "            mdio_oe <= 1'b0;\n            tick",
     "            mdio_oe <= mdio_oe;\n            tick",
     "mdio", "MDIO still driven in a clk_sys reset"),
    ("rtl/host/host_block.v",
     "regbus #(.TIMEOUT(16)) bus",
     "regbus #(.TIMEOUT(17)) bus",
     "budget", "bus timeout of 17 cycles against the budget"),
    ("rtl/host/qspi_port.v",
     "            if (read_done || write_done)\n                capture <= 1'b0;",
     "            if (1'b0)\n                capture <= 1'b0;",
     "cs", "I/O cells keep taking nibbles after the edge that completes a command"),
    ("rtl/host/sys_registers.v",
     "assign los_entry = loss_of_signal && !los_last;",
     "assign los_entry = loss_of_signal;",
     "counters", "loss of signal counted every cycle it lasts"),
    ("rtl/host/sys_registers.v",
     "        transmit_last <= transmit_count;",
     "        transmit_last <= 12'h000;",
     "counters", "transmit counts taken whole each cycle instead of their differences"),
    ("rtl/host/sys_registers.v",
     "        if (rst_power_on) begin\n            reset_hold <= 4'h0;",
     "        if (rst_power_on || rst) begin\n            reset_hold <= 4'h0;",
     "settings", "settings cleared by a clk_sys reset"),
    ("rtl/host/sys_registers.v",
     "data_outside <= {bus_wdata[2:0] > 3'd4,",
     "data_outside <= {bus_wdata[2:0] > 3'd5,",
     "registers", "DAC_TRIM 5 accepted"),
    ("rtl/host/sys_registers.v",
     "                dac_trim <= held_data[2:0];\n            else if (write_ok)",
     "                dac_trim <= held_data[2:0];\n            if (write_ok)",
     "registers", "a DAC_TRIM write also writes CARRIER_GAIN"),
    ("rtl/host/sys_registers.v",
     "            dac_trim <= 3'd0;\n        end else begin",
     "            dac_trim <= 3'd0;\n        end else if (!domain_in_reset[2]) begin",
     "registers", "control registers held while the DAC domain is in reset"),
]

VERILATE = ["verilator", "--cc", "--exe", "--build", "-j", "1", "--quiet-build", "--top-module", "host_bench",
            "--x-assign", "unique", "--x-initial", "unique", "-Wno-WIDTHEXPAND",
            "-Wno-WIDTHTRUNC", "-CFLAGS", "-std=c++17",
            "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/host/mutants")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--only", default="", help="comma-separated mutant numbers, all when empty")
    args = parser.parse_args()
    only = {int(n) for n in args.only.split(",") if n}
    root = pathlib.Path(__file__).resolve().parents[2]
    build = root / args.build
    caught = missed = 0

    for number, (path, original, replacement, test, fault) in enumerate(MUTANTS):
        if only and number not in only:
            continue
        edits = path if isinstance(path, list) else [(path, original, replacement)]
        work = build / f"m{number:02d}"
        if work.exists():
            shutil.rmtree(work)
        (work / "rtl").mkdir(parents=True)
        sources = []
        for source in sorted((root / "rtl/host").glob("*.v")) + [root / "rtl/io/reset_sync.v"]:
            text = source.read_text()
            broken = False
            for edit_path, original_text, replacement_text in edits:
                if source != root / edit_path:
                    continue
                if text.count(original_text) != 1:
                    print(f"mutant {number} ({fault}): the text to change occurs {text.count(original_text)} times"
                          f" in {edit_path}")
                    broken = True
                    break
                text = text.replace(original_text, replacement_text)
            if broken:
                missed += 1
                break
            copy = work / "rtl" / source.name
            copy.write_text(text)
            sources.append(str(copy))
        else:
            bench = [str(root / "tb/host/lint.vlt"), str(root / "tb/host/bench.vlt"), str(root / "tb/host/host_bench.v"),
                     str(root / "tb/host/DP16KD.v"), str(root / "tb/host/IFS1P3DX.v")]
            harness = [str(root / "tb/host/host_tb.cpp"), str(root / "tb/host/bench.cpp")]
            command = VERILATE + ["-Mdir", str(work / "obj"), "-o", "host_tb"] + bench + sources + harness
            built = subprocess.run(command, cwd=root, capture_output=True, text=True)
            if built.returncode != 0:
                print(f"mutant {number} ({fault}): does not build")
                print(built.stderr[-2000:])
                missed += 1
                continue
            run = subprocess.run([str(work / "obj" / "host_tb"), "--seed", args.seed, test], capture_output=True,
                                 text=True, timeout=600)
            summary = [line for line in run.stdout.splitlines() if line.startswith(f"host-{test}:") and "passed" in line]
            detected = run.returncode != 0
            print(f"mutant {number} ({fault}): {'caught' if detected else 'MISSED'} by host-{test}"
                  f" ({summary[-1].split(': ', 1)[1] if summary else 'no result line'})")
            caught += detected
            missed += not detected

    print(f"host-mutants: {caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
