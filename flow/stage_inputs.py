"""Write the content hashes of one flow stage's inputs, and touch the file only when they change."""

import argparse
import hashlib
import os
import pathlib
import subprocess

# Settings of flow/config.mk that each stage reads first; later stages follow through their stamps
CONFIG_SECTIONS = {
    "synth": ["Kit views", "Corners", "Synthesis"],
    "floorplan": ["Floorplan"],
    "place": ["Placement"],
    "cts": ["Clock tree"],
    "grt": ["Global route"],
    "route": ["Detailed route"],
    "eco": [],
    "finish": ["Finish"],
    "handoff": [],
}
HEADINGS = {f"# {name}" for names in CONFIG_SECTIONS.values() for name in names}

TOOL_VERSIONS = {
    "synth": [["yosys", "-V"], ["openroad", "-version"]],
    "finish": [["klayout", "-v"]],
}


def digest(data):
    return hashlib.sha256(data).hexdigest()


def config_section(path, name):
    lines = []
    inside = False
    for line in path.read_text().splitlines():
        if line.strip() in HEADINGS:
            inside = line.strip() == f"# {name}"
        if inside:
            lines.append(line)
    if not lines:
        raise SystemExit(f"stage_inputs: no section '# {name}' in {path}")
    return "\n".join(lines).encode()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=sorted(CONFIG_SECTIONS))
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="the flow's build folder")
    parser.add_argument("--text", default="", help="settings given on the command line")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    args = parser.parse_intermixed_args()

    rows = []
    for name in CONFIG_SECTIONS[args.stage]:
        rows.append(f"{digest(config_section(args.config, name))}  {args.config.name}: {name}")
    build = args.build.resolve()
    for path in args.files:
        if not path.is_file():
            raise SystemExit(f"stage_inputs: {path} is missing")
        # Files written by the flow are named within the build folder, which may move
        if path.resolve().is_relative_to(build):
            name = "FLOW_BUILD/" + str(path.resolve().relative_to(build))
        else:
            name = os.path.relpath(path)
        rows.append(f"{digest(path.read_bytes())}  {name}")
    if args.text:
        rows.append(f"{digest(args.text.encode())}  settings: {args.text}")
    for command in TOOL_VERSIONS.get(args.stage, []):
        version = subprocess.run(command, capture_output=True, text=True, check=True).stdout.strip()
        rows.append(f"{digest(version.encode())}  {' '.join(command)}: {version.splitlines()[0]}")

    text = "\n".join(rows) + "\n"
    if not args.output.exists() or args.output.read_text() != text:
        args.output.write_text(text)
        print(f"{args.stage}: inputs changed")


if __name__ == "__main__":
    main()
