import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest.py: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--func-extra", help="a constraint file appended to the func constraints (the sample time ECO's)")
    args = parser.parse_args()

    corners = args.corners.split()
    modes = args.modes.split()
    manifest = args.dir / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)

    # expected views and what each rests on
    database = "the database above"
    views = [
        ("ifr_chip.gds", f"{args.gds}, streamed from {database} with seal ring and fill"),
        ("ifr_chip.lef", f"abstract of {database} (flow/handoff.tcl)"),
        ("ifr_chip.v", f"netlist of {database}, physical-only cells left out (flow/handoff.tcl)"),
        ("ifr_chip.pg.v", "as ifr_chip.v, with supply connections"),
    ]
    for corner in corners:
        views.append((f"ifr_chip_{corner}.spef", f"sign-off's extraction of {database} at {corner} (signoff run --only parasitics)"))
    for corner in corners:
        views.append((f"ifr_chip_{corner}.lib", f"timing model of {database} with ifr_chip_{corner}.spef and the func "
                      "constraints less the board's driving cell (flow/handoff_liberty.tcl)"))
    for mode in modes:
        extra = f", with {args.func_extra} appended" if mode == "func" and args.func_extra else ""
        views.append((f"ifr_chip_{mode}.sdc", f"copy of flow/sdc/{mode}.sdc{extra}"))

    missing = [name for name, _ in views if not (args.dir / name).is_file() or (args.dir / name).stat().st_size == 0]
    if not args.odb.is_file():
        missing.append(str(args.odb))
    if missing:
        sys.exit(f"handoff_manifest.py: missing or empty: {', '.join(missing)}")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    changed = sum(1 for line in changes if not line.startswith("??"))
    untracked = len(changes) - changed
    if changes:
        state = f"not clean: {changed} tracked files changed, {untracked} untracked files"
    else:
        state = "clean"

    expected = {name for name, _ in views}
    others = sorted(path.name for path in args.dir.iterdir() if path.is_file() and path.name not in expected)

    width = max(len(name) for name in expected | set(others))
    lines = [
        f"run       {args.run}",
        f"commit    {commit}",
        f"checkout  {state}",
        f"database  {args.odb}  {args.odb.stat().st_size} bytes  sha256 {digest(args.odb)}",
        "",
        f"{'file':<{width}}  {'bytes':>12}  sha256",
    ]
    for name in sorted(expected) + others:
        path = args.dir / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>12}  {digest(path)}")
    lines += ["", "views"]
    lines += [f"{name:<{width}}  {source}" for name, source in views]
    lines += [f"{name:<{width}}  not a hand-off view" for name in others]
    lines += ["", "work/ holds intermediate files of the rule and is not part of the hand-off.", ""]
    manifest.write_text("\n".join(lines))
    print(f"{manifest}: {len(expected) + len(others)} files, commit {commit[:12]}, checkout {state.split(':')[0]}")


if __name__ == "__main__":
    main()
