import hashlib
import os
import re
import subprocess
from pathlib import Path

SIGNOFF = Path("build/signoff")
EXTRACTED = Path("build/checks/parasitics")
# The slow corner takes 12% more capacitance and the fast one 12% less, as
# the flow's extraction does.
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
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


def spef(level, odb, corner, extracted=False):
    """(path, source) of the parasitics of a database at a corner. Without a current
    signoff SPEF, or where the caller asks for it, the database is extracted once
    with the kit's nominal rules and its capacitance scaled for the corner."""
    if not extracted and (found := signoff_spef(level, odb, corner)):
        return found, "signoff"
    nominal = extract(level, odb)
    scale = next(value for prefix, value in CAPACITANCE_SCALE.items() if corner.startswith(prefix))
    scaled = nominal.with_name(f"{nominal.stem}_{corner}.spef")
    if not scaled.is_file() or scaled.stat().st_mtime < nominal.stat().st_mtime:
        text = nominal.read_text(errors="replace")
        if "*C_UNIT 1 PF" not in text:
            raise RuntimeError(f"{nominal}: no '*C_UNIT 1 PF' line to scale")
        scaled.write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    return scaled, f"extracted, capacitance x{scale}"


def digest(path):
    """The SHA-256 of a file's content."""
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def extract(level, odb):
    """The database extracted with the kit's nominal rules.

    The extraction is kept under the database's name and the start of its
    content's digest, so that another database of the same name and level
    (the release's top and the ECO's, both final.odb) is never served the
    other's parasitics, whichever was written last."""
    work = EXTRACTED / level
    work.mkdir(parents=True, exist_ok=True)
    extracted = work / f"{Path(odb).stem}_{digest(odb)[:16]}.spef"
    if extracted.is_file():
        return extracted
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
    return extracted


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
