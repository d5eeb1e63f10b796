# ------------------------------------------------------------------
# checklib.py      Tool runs and verdicts common to the checks
# ------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/phenakite/base")
FINAL_DATABASE = os.path.join(RESULTS, "6_final.odb")
CONFIG = os.path.join(ROOT, "signoff/phenakite.toml")
CHAIN_MAP = os.path.join(RESULTS, "scan_chains.json")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
FRAME_STORE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CONN_MEMORY = "RM_IHPSG13_1P_256x48_c2_bm_bist"
THREADS = 4


class CheckError(Exception):
    pass


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")


def liberty(corner):
    # Cell, pad and macro views at one corner
    pads = {"slow": "slow_1p08V_3p0V_125C", "typ": "typ_1p2V_3p3V_25C", "fast": "fast_1p32V_3p6V_m40C"}[corner]
    cells = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}[corner]
    macros = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}[corner]
    files = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib",
             f"{KIT}/sg13g2_io/lib/sg13g2_io_{pads}.lib"]
    files += [f"{KIT}/sg13g2_sram/lib/{macro}_{macros}.lib" for macro in (FRAME_STORE, CONN_MEMORY)]
    require(*files)
    return files


# Sign-off configuration
VARIABLE = re.compile(r"\$\{(\w+)\}|\$(\w+)")


def expand(text, variables, open_names=()):
    # Both shell forms, as sign-off replaces them. Unknown names stay, so
    # that the file they leave is reported missing.
    def replace(match):
        name = match[1] or match[2]
        if name in open_names:
            raise CheckError(f"vars.{name} refers to itself")
        return expand(str(variables[name]), variables, (*open_names, name)) if name in variables else match[0]

    return VARIABLE.sub(replace, text)


def read_config(path, modes, variables):
    require(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for name, value in config.get("vars", {}).items():
        variables.setdefault(name, value)
    for entry in config.get("mode", []):
        modes.setdefault(entry["name"], entry["sdc"])
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        read_config(os.path.join(ROOT, expand(name, variables)), modes, variables)


def config_modes(path=CONFIG):
    """Constraint files of every mode of a configuration, as sign-off resolves them"""
    modes, variables = {}, {}
    read_config(path, modes, variables)
    if not modes:
        raise CheckError(f"no mode in {path}")
    variables = {name: os.environ[name] for name in ("PDK_ROOT", "FLOW_HOME") if name in os.environ} | variables
    resolved = {}
    for mode, files in modes.items():
        resolved[mode] = [os.path.join(ROOT, expand(file, variables)) for file in files]
        try:
            require(*resolved[mode])
        except CheckError as error:
            raise CheckError(f"mode {mode}: {error}")
    return resolved


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise CheckError(f"{os.path.basename(command[0])} ended with status {result.returncode} ({last[0][:160]}), see {log}")
    return text


def openroad(script, work, stem, timeout):
    # Fresh session for each script
    tcl = os.path.join(work, stem + ".tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    text = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), tcl],
               os.path.join(work, stem + ".log"), timeout)
    if "[ERROR" in text:
        raise CheckError(f"openroad reported an error, see {os.path.join(work, stem + '.log')}")
    return text


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def netlist_from_database(database, work, timeout=600):
    # Netlist without bond pads and fill
    require(database)
    netlist = os.path.join(work, "netlist.v")
    openroad(f"""
read_db {{{database}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
    }}
    if {{$signals == 0 || [$master isCover]}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""", work, "netlist", timeout)
    return netlist


def verdict(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    return 0 if passed else 1


def main(name, body):
    # A check that stops on an error fails
    try:
        passed, figure = body()
    except CheckError as error:
        passed, figure = False, f"cannot run: {error}"
    except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
        passed, figure = False, f"cannot run: {type(error).__name__} {error}"
    sys.stdout.flush()
    sys.exit(verdict(name, passed, figure))
