#!/usr/bin/env python3
"""Board cases against copies of the RTL with one planted fault each, and
against the clean RTL with a wrong stimulus. Every run must fail with its
own message."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# name, file, pattern, replacement, case, plusargs, expected message
FAULTS = [
    ("hold_ignored", "rtl/link/link_rx.sv",
     r"reset_request <= host_hold;", "reset_request <= 1'b0;",
     "link_hold", "", "ERROR LINK_STATUS of held link 0"),
    ("raw_short", "rtl/core/raw_buffer.sv",
     r"localparam int AFTER  = 8;", "localparam int AFTER  = 7;",
     "raw", "", "(accepted 8)"),
    ("loss_lapse", "rtl/core/out_link.sv",
     r"    lost <= clock_lost;",
     "  begin\n    lost <= clock_lost && !(lost && lost_age == 7'd127);\n"
     "    lost_age <= lost ? lost_age + 7'd1 : 7'd0;\n  end",
     "dr8", "", "words other than the clock-lost frame before the relock"),
    ("bank_reset", "rtl/core/bank_select.sv",
     r"    if \(rst_cfg\) begin\n      bank_active <= 1'b0;",
     "    if (rst_cfg || rst_loss) begin\n      bank_active <= 1'b0;",
     "dr6", "", "during the loss"),
    ("bank_lost", "rtl/core/bank_select.sv",
     r"      swap_count  <= '0;\n    end else if \(!rst_loss",
     "      swap_count  <= '0;\n    end else if (rst_loss) begin\n      bank_active <= 1'b0;\n"
     "    end else if (!rst_loss",
     "dr6", "", "the bank was not kept"),
    ("fit_dropped", "rtl/fit/fit_regs.sv",
     r"dropped  <= dropped \+ 32'\(dropped_step\);", "dropped  <= dropped;",
     "dr18", "", "fit registers differ from the model"),
    ("sdram_no_quiet", "rtl/sdram/sdram_ctrl.sv",
     r"go_change\[r\] = ready\[r\] && !quiet_line\[0\] &&", "go_change[r] = ready[r] &&",
     "dr11", "", "sdram_ctrl: ACT of requester"),
    ("slow_refresh", "rtl/sdram/sdram_ctrl.sv",
     r"parameter int T_REFI         = 1248,", "parameter int T_REFI         = 2496,",
     "dr11", "", "violations reported by the SDRAM model"),
    ("sdram_early_precharge", "rtl/sdram/sdram_ctrl.sv",
     r"init_expired <= \(init_timer == INIT_W'\(1\)\);", "init_expired <= (init_timer <= INIT_W'(1));",
     "smoke", "", "violations reported by the SDRAM model"),
    ("freeze_xing", "rtl/sdram/sdram_unit.sv",
     r"fixed_data = last_crossing\[31:0\];", "fixed_data = last_crossing[31:0] + 1;",
     "dr11", "", "FREEZE_XING"),
    ("load_active_half", "rtl/core/weight_loader.sv",
     r"shadow   <= !bank_active;", "shadow   <= bank_active;",
     "bin_auto", "", "MISMATCH case bin_auto pass 0"),
    ("swap_train_start", "rtl/core/bank_select.sv",
     r"bank_request != bank_active && !pattern_ref\[0\] && prev_filled\)",
     "bank_request != bank_active && pattern_ref[0] && !prev_filled)",
     "bin_auto", "", "MISMATCH case bin_auto pass 0"),
    ("load_half_zero", "rtl/core/weight_loader.sv",
     r"coef_entry  <= \{shadow, 2'b00,", "coef_entry  <= {1'b0, 2'b00,",
     "dr6_loaded", "", "MISMATCH case dr6_loaded pass 0"),
    ("loss_request", "rtl/core/weight_loader.sv",
     r"    if \(rst_cfg\) begin\n      request_held <= 1'b0;",
     "    if (rst_cfg || rst_loss) begin\n      request_held <= 1'b0;",
     "dr6_loaded", "", "the bank was not kept"),
]

# the declaration that the lapse counter needs
EXTRA = {
    "loss_lapse": (r"  logic               lost;\n", "  logic               lost;\n  logic [6:0]         lost_age;\n"),
}

STIMULI = [
    ("late_release", "rst_core", "+rst_core_late_release",
     "ERROR first record at the core -1 cycles after its loss reset"),
    ("loss_limit", "dr8", "+loss_limit_us=0.5", "ERROR clock-lost frame seen again only"),
    ("ring_word", "dr11", "+plant_ring", "matches the driven words from 0 pin crossings"),
    ("ring_record", "dr11", "+plant_record", "ring words or records wrong"),
    ("sdram_late", "rst_sdram", "+rst_sdram_late_release",
     "ERROR first record at the SDRAM unit -1 cycles after its reset"),
    ("fit_late", "rst_fit", "+rst_fit_late_release", "ERROR first record at the core -1 cycles after the fit reset"),
    ("fit_reset_tower", "rst_fit", "+corrupt_line=200", "unflagged tower during the fit reset"),
    ("dr2_tower", "dr2", "+corrupt_line=84", "MISMATCH case dr2 pass 0 crossing 84 "),
    ("dr18_tower", "dr18", "+corrupt_line=141", "MISMATCH case dr18 pass 0 crossing 141 "),
]

VECTORS = {"raw": "dr7_full_rate", "dr6": "dr6_bank1_loss", "dr2": "dr2_clip_tower", "dr18": "dr18_fit_overlap",
           "dr11": "dr7_full_rate", "rst_fit": "dr18_fit_overlap", "rst_sdram": "dr7_full_rate",
           "bin_auto": "bin_auto", "dr6_loaded": "dr6_loaded"}


def sources(rtl_root):
    models = sorted((ROOT / "sim/ecp5").glob("*.v"))
    rtl = sorted(list(rtl_root.glob("rtl/*.sv")) + list(rtl_root.glob("rtl/*/*.sv")))
    packages = [p for p in rtl if p.name.endswith("_pkg.sv") and p.name != "board_pkg.sv"]
    others = [p for p in rtl if not p.name.endswith("_pkg.sv")]
    tb = [ROOT / "tb" / name for name in
          ("board_tb.sv", "board_link_driver.sv", "board_ol_monitor.sv", "board_udp_host.sv",
           "sdram_model.sv")]
    return [str(p) for p in models + [rtl_root / "rtl/board_pkg.sv"] + packages + others + tb]


def build(folder, rtl_root, relock_wait):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "board_tb", f"-GRELOCK_WAIT={relock_wait}", "--Mdir", str(folder / "obj"),
               "-o", "board_tb"] + sources(rtl_root)
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def plant(name, file, pattern, replacement, folder):
    copy = folder / "tree"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    path = copy / file
    text = path.read_text()
    text, count = re.subn(pattern, lambda _: replacement, text)
    if count != 1:
        return None, f"pattern found {count} times in {file}"
    if name in EXTRA:
        text, count = re.subn(EXTRA[name][0], lambda _: EXTRA[name][1], text)
        if count != 1:
            return None, f"declaration pattern found {count} times in {file}"
    path.write_text(text)
    return copy, None


def run_case(binary, folder, case, plusargs, vectors, base_args):
    vector_dir = vectors / VECTORS.get(case, "smoke")
    command = [str(binary), f"+case={case}", f"+vectors={vector_dir}"] + base_args + plusargs.split()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return -1, "time-out of the simulator process"
    return result.returncode, result.stdout + result.stderr


def judge(name, returncode, log, message, folder):
    (folder / "run.log").write_text(log)
    caught = returncode != 0 and message in log and not re.search(r"^PASS ", log, re.M)
    print(f"{name:16s} {'caught' if caught else 'NOT CAUGHT'}")
    if not caught:
        print("\n".join(line for line in log.splitlines() if "ERROR" in line or "FAIL" in line)[:2000])
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--clean", required=True, help="Verilator binary of the clean RTL")
    parser.add_argument("--relock-wait", default="250")
    parser.add_argument("--plusargs", default="+pll_lock_us=20")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    vectors = pathlib.Path(args.vectors).resolve()
    base_args = args.plusargs.split()

    def fault_run(entry):
        name, file, pattern, replacement, case, plusargs, message = entry
        folder = out / name
        copy, error = plant(name, file, pattern, replacement, folder)
        if error:
            print(f"{name:16s} not planted: {error}")
            return False
        if not build(folder, copy, args.relock_wait):
            print(f"{name:16s} does not build, see {folder / 'build.log'}")
            return False
        returncode, log = run_case(folder / "obj" / "board_tb", folder, case, plusargs, vectors, base_args)
        return judge(name, returncode, log, message, folder)

    def stimulus_run(entry):
        name, case, plusargs, message = entry
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        returncode, log = run_case(pathlib.Path(args.clean).resolve(), folder, case, plusargs, vectors,
                                   base_args)
        return judge(name, returncode, log, message, folder)

    selected = set(args.names)
    jobs = [(fault_run, f) for f in FAULTS if not selected or f[0] in selected] + \
           [(stimulus_run, s) for s in STIMULI if not selected or s[0] in selected]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: job[0](job[1]), jobs))
    caught = sum(results)
    print(f"{caught} of {len(results)} planted faults caught")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
