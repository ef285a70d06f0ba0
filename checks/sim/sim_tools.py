# ------------------------------------------------------------------
# sim_tools.py
# Kit model paths and Icarus runs for the netlist checks
# ------------------------------------------------------------------

import os
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
STDCELL_MODEL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP_MODEL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name)
               for name in ("RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


class CheckError(Exception):
    pass


def require(*paths):
    for path in paths:
        if not path or not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if "error" in line.lower()][:3]
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}: "
                         f"{'; '.join(errors)} (log {log})")


# The kit's SRAM model is read in its functional form, without timing.
def compile_bench(bench, top, netlists, models, work, extra=()):
    executable = os.path.join(work, f"{top}.vvp")
    if os.path.exists(executable):
        os.remove(executable)
    run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", *extra, "-s", top, "-o", executable, bench,
         *netlists, models, UDP_MODEL, *SRAM_MODELS], os.path.join(work, "compile.log"), 600)
    return executable


def simulate(executable, arguments, work, timeout=900, extra=()):
    run(["vvp", "-n", *extra, executable, *arguments], os.path.join(work, "simulate.log"), timeout)
    with open(os.path.join(work, "simulate.log")) as handle:
        return handle.read()
