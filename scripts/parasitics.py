import os
import re
import subprocess
from pathlib import Path

SIGNOFF = Path("build/signoff")
EXTRACTED = Path("build/checks/parasitics")
RULES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/IHP_rcx_patterns.rules"


def signoff_spef(level, odb, corner):
    """signoff's SPEF of this very database at a corner, if one is newer than the database."""
    odb = Path(odb).resolve()
    found = []
    for folder in SIGNOFF.glob(f"{level}.*"):
        export = folder / "layout" / "export.tcl"
        spef = folder / "parasitics" / f"{corner}.spef"
        if not export.is_file() or not spef.is_file():
            continue
        match = re.search(r'set ::so::odb "([^"]*)"', export.read_text())
        if match and Path(match[1]).resolve() == odb and spef.stat().st_mtime >= odb.stat().st_mtime:
            found.append(spef)
    return max(found, key=lambda path: path.stat().st_mtime, default=None)


def spef(level, odb, corner):
    """(path, source) of the parasitics of a database at a corner. Without a current
    signoff SPEF the database is extracted once with the kit's nominal rules."""
    if found := signoff_spef(level, odb, corner):
        return found, "signoff"
    work = EXTRACTED / level
    work.mkdir(parents=True, exist_ok=True)
    extracted = work / f"{Path(odb).stem}.spef"
    if extracted.is_file() and extracted.stat().st_mtime >= Path(odb).stat().st_mtime:
        return extracted, "nominal extraction"
    log = extracted.with_suffix(".log")
    partial = extracted.with_suffix(".part")
    script = Path(__file__).resolve().parent / "extract_spef.tcl"
    environment = dict(os.environ, ODB=str(odb), RULES=str(RULES), SPEF=str(partial))
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not partial.is_file() or not has_nets(partial):
        partial.unlink(missing_ok=True)
        raise RuntimeError(f"extraction of {odb} found no routed net, see {log}")
    partial.rename(extracted)
    return extracted, "nominal extraction"


def has_nets(path):
    with open(path, errors="replace") as spef:
        return any(line.startswith("*D_NET") for line in spef)


def divider(path):
    """The SPEF's hierarchy divider."""
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if line.startswith("*D_NET"):
                break
    return "/"
