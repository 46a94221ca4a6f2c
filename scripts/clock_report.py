#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
INSERTION_LIMIT = 3.0
SKEW_LIMIT = 0.6
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SESSION_TIMEOUT = 1200
SIGNOFF_CONFIG = "signoff/mlsd.toml"


def views():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow}/platforms/ihp-sg13g2")
    sram = os.environ.get("SRAM_DIR", f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/ihp-sg13g2/libs.ref/sg13g2_sram")
    # Corner name as the sign-off output names its parasitics, and the views.
    corners = {
        "slow": ("slow_1p08V_125C", [f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                     f"{sram}/lib/{MACRO}_slow_1p08V_125C.lib"]),
        "typ": ("typ_1p20V_25C", [f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                                  f"{sram}/lib/{MACRO}_typ_1p20V_25C.lib"]),
        "fast": ("fast_1p32V_m40C", [f"{platform}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                                     f"{sram}/lib/{MACRO}_fast_1p32V_m55C.lib"]),
    }
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{sram}/lef/{MACRO}.lef"]
    return corners, lefs, f"{platform}/setRC.tcl"


# SDC SLEW LIMITS
def clock_slew_limits(sdc_files):
    """Clock-path slew limits of the SDC files, as {clock or '*': ns}."""
    limits = {}
    for path in sdc_files:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for number, line in enumerate(text.split("\n"), 1):
            command = line.split("#")[0].strip()
            if "set_max_transition" not in command:
                continue
            words = command.split()
            if words[0] != "set_max_transition":
                raise ValueError(f"{path}:{number}: cannot read '{command}'")
            flags = {w for w in words[1:] if w.startswith("-")}
            values = [w for w in words[1:] if not w.startswith("-")]
            if not values or not re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", values[0]):
                raise ValueError(f"{path}:{number}: cannot read the value of '{command}'")
            value = float(values[0])
            objects = " ".join(values[1:])
            if "-data_path" in flags and "-clock_path" not in flags:
                print(f"{path}:{number}: data paths only, no clock-path limit")
                continue
            match = re.fullmatch(r"\[(all_clocks|current_design)\]", objects)
            if match:
                names = ["*"]
            else:
                match = re.fullmatch(r"\[get_clocks\s+\{?([\w\s*]+?)\}?\]", objects)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read the objects of '{command}'")
                names = match.group(1).split()
            for name in names:
                limits[name] = min(value, limits.get(name, value))
            print(f"{path}:{number}: clock-path slew limit {value} ns on {', '.join(names)}")
    return limits


# SESSIONS
def run_session(args, corner, libs, mode, sdc, spef, rc, lefs, exchange_in):
    os.makedirs(args.work, exist_ok=True)
    out = os.path.join(args.work, f"{mode}_{corner}.txt")
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    exchange = os.path.join(args.work, f"exchange_{corner}.txt")
    for path in (out, log):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, CHECK_DATABASE=args.database, CHECK_LIBS=" ".join(libs), CHECK_SDC=sdc,
                       CHECK_SPEF=spef, CHECK_RC=rc, CHECK_OUT=out, CHECK_TOP=args.top, CHECK_LEFS=" ".join(lefs),
                       CHECK_EXCHANGE_OUT=exchange if not exchange_in else "",
                       CHECK_EXCHANGE_IN=exchange if exchange_in else "")
    command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads), os.path.join(HERE, "clock_report.tcl")]
    print(f"session {mode} {corner}: {' '.join(shlex.quote(c) for c in command)} > {log}", flush=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{mode} {corner}: timed out after {SESSION_TIMEOUT} s, see {log}")
    figures = {}
    if os.path.exists(out):
        with open(out) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 2:
                    raise RuntimeError(f"{out}:{number}: cannot read '{line.strip()}'")
                figures[words[0]] = words[1]
    if status != 0 or figures.get("complete") != "1":
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
        raise RuntimeError(f"{mode} {corner}: session failed (status {status}): {' '.join(errors[-3:])}, see {log}")
    return figures


def parasitics_for(args, corner_name):
    if not args.spef_dir or args.spef_dir == "none":
        return "", "no SPEF folder given"
    # Sign-off extracts the database that its configuration names, and no other.
    signoff_odb = getattr(args, "signoff_odb", None)
    if not signoff_odb:
        try:
            with open(SIGNOFF_CONFIG, "rb") as handle:
                config = tomllib.load(handle)
            signoff_odb = config["files"]["odb"]
            for name, value in config.get("vars", {}).items():
                signoff_odb = signoff_odb.replace(f"${name}", value)
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            return "", f"no database named in {SIGNOFF_CONFIG} ({error})"
    if os.path.realpath(args.database) != os.path.realpath(signoff_odb):
        return "", f"sign-off's SPEF belongs to {signoff_odb}"
    spef = os.path.join(args.spef_dir, f"{corner_name}.spef")
    if not os.path.exists(spef):
        return "", f"no {spef}"
    if os.path.getmtime(spef) < os.path.getmtime(args.database):
        return "", f"{spef} is older than the database"
    return spef, f"read {spef}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="default func=constraints/func.sdc and shift=constraints/shift.sdc")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--spef-dir", default="build/signoff/mlsd/parasitics")
    parser.add_argument("--signoff-odb", help="database that sign-off extracted, when run with -D build=...")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT)
    parser.add_argument("--slew", action="store_true", help="hold the clock-tree slew to the SDC's limit")
    parser.add_argument("--top", default="mlsd", help="top module of a Verilog netlist")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", default="build/checks/clocks")
    parser.add_argument("--report", default=None)
    args = parser.parse_args()
    args.report = args.report or os.path.join("build/checks", "clock_slew.txt" if args.slew else "clocks.txt")
    modes = [m.split("=", 1) for m in (args.mode or ["func=constraints/func.sdc", "shift=constraints/shift.sdc"])]
    if os.path.exists(args.report):
        os.remove(args.report)

    lines = []
    failures = []

    def figure(key, value, text=""):
        lines.append(f"{key} {value}")
        print(f"{key:44s} {value:>10}  {text}")

    def fail(text):
        failures.append(text)

    def finish():
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for text in failures:
            print(f"FAIL  {text}")
        name = "clock slew check" if args.slew else "clock check"
        print(f"{name}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    # SLEW LIMIT
    limits = {}
    if args.slew:
        try:
            limits = clock_slew_limits([sdc for _, sdc in modes])
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            print("clock slew check: FAIL (could not run)")
            return 1
        if not limits:
            print(f"no set_max_transition on clock paths in {', '.join(sdc for _, sdc in modes)}: "
                  "the SDC does not limit the clock-tree slew, so there is no limit to hold")
            figure("clock_slew_limit_ns", "none", "not set by the SDC")
            return finish()

    # SESSIONS
    corners, lefs, rc = views()
    results = {}
    try:
        if not os.path.isfile(args.database):
            raise RuntimeError(f"missing {args.database}")
        for _, sdc in modes:
            if not os.path.isfile(sdc):
                raise RuntimeError(f"missing {sdc}")
        for corner in args.corners.split(","):
            corner_name, libs = corners[corner]
            for lib in libs:
                if not os.path.isfile(lib):
                    raise RuntimeError(f"missing {lib}")
            spef, note = parasitics_for(args, corner_name)
            if args.database.endswith(".odb"):
                print(f"parasitics {corner}: {note}; {'SPEF' if spef else 'placement estimate'} used")
            # The exchange flops are found in the first mode and looked up again in the others.
            for index, (mode, sdc) in enumerate(modes):
                results[mode, corner] = run_session(args, corner, libs, mode, sdc, spef, rc, lefs, index > 0)
    except (RuntimeError, KeyError, OSError) as error:
        fail(f"{error}")
        print("sessions did not all finish")
        return finish()

    # FIGURES AND LIMITS
    worst = {"insertion": (-1e9, ""), "skew": (-1e9, ""), "exchange": (-1e9, ""), "slew": (-1e9, "")}

    def keep(kind, value, where):
        if value > worst[kind][0]:
            worst[kind] = (value, where)

    for (mode, corner), figures in results.items():
        tag = f"{mode}_{corner}"
        figure(f"parasitics_{tag}", figures["parasitics"])
        for clock in figures["clocks"].split(","):
            insertion = float(figures[f"insertion_max_{clock}"])
            skew = float(figures[f"skew_{clock}"])
            figure(f"insertion_min_{tag}_{clock}_ns", figures[f"insertion_min_{clock}"],
                   f"{figures[f'registers_{clock}']} register leaves")
            figure(f"insertion_max_{tag}_{clock}_ns", figures[f"insertion_max_{clock}"], f"limit {args.insertion_limit}")
            figure(f"skew_{tag}_{clock}_ns", figures[f"skew_{clock}"],
                   f"late arrivals at every register and macro clock pin, limit {args.skew_limit}; "
                   f"early {figures[f'skew_early_{clock}']}; registers alone {figures[f'skew_registers_{clock}']}")
            figure(f"report_clock_skew_{tag}_{clock}_ns", figures.get(f"report_clock_skew_{clock}", "none"),
                   "OpenSTA's setup skew between launch and capture registers, with uncertainty and CRPR, "
                   "for information" if f"report_clock_skew_{clock}" in figures else
                   "OpenSTA reports no register pair of this clock")
            if int(figures[f"macro_pins_{clock}"]):
                figure(f"macro_offset_{tag}_{clock}_ns",
                       f"{figures[f'macro_offset_min_{clock}']}..{figures[f'macro_offset_max_{clock}']}",
                       f"{figures[f'macro_pins_{clock}']} macro clock pins ahead of the mean register leaf")
            keep("insertion", insertion, f"{tag} {clock}")
            keep("skew", skew, f"{tag} {clock}")
            # The slew check holds only the slew, the clock check the rest.
            if insertion > args.insertion_limit and not args.slew:
                fail(f"{tag}: {clock} insertion {insertion:.3f} ns over {args.insertion_limit}")
            if skew > args.skew_limit and not args.slew:
                fail(f"{tag}: {clock} skew {skew:.3f} ns over {args.skew_limit}")
            slew = float(figures[f"clock_slew_max_{clock}"])
            keep("slew", slew, f"{tag} {clock} {figures[f'clock_slew_pin_{clock}']}")
            limit = limits.get(clock, limits.get("*"))
            if args.slew and limit is not None and slew > limit:
                fail(f"{tag}: {clock} slew {slew:.3f} ns at {figures[f'clock_slew_pin_{clock}']} over {limit}")
        if "crossing_excess" in figures:
            figure(f"output_crossing_excess_{tag}_ns", figures["crossing_excess"],
                   f"beyond three clk_pkt cycles of a beat's write, worst of {figures['crossing_stages']} "
                   f"write-pointer synchronizer stages, at {figures['crossing_excess_pin']}")
        if "exchange_skew" in figures:
            skew = float(figures["exchange_skew"])
            figure(f"exchange_skew_{tag}_ns", figures["exchange_skew"],
                   f"{figures.get('exchange_flops', '?')} launching and capturing flops of clk_adc and clk_core data")
            keep("exchange", skew, tag)
            if skew > args.skew_limit and not args.slew:
                fail(f"{tag}: clk_adc to clk_core skew at the exchange flops {skew:.3f} ns over {args.skew_limit}")
        elif not args.slew and ("clk_adc" in figures["clocks"] or mode != modes[0][0]):
            fail(f"{tag}: no exchange skew")

    figure("clock_insertion_max_ns", f"{worst['insertion'][0]:.3f}", worst["insertion"][1])
    figure("clock_skew_max_ns", f"{worst['skew'][0]:.3f}", worst["skew"][1])
    figure("clock_exchange_skew_ns", f"{worst['exchange'][0]:.3f}", worst["exchange"][1])
    figure("clock_tree_slew_max_ns", f"{worst['slew'][0]:.3f}", worst["slew"][1])
    if args.slew:
        figure("clock_slew_limit_ns", f"{min(limits.values())}", "smallest set by the SDC")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
