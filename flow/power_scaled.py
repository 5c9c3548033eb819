#!/usr/bin/env python3
"""Copy a sign-off configuration's include chain with each macro's power scaled to 100 MHz."""

import argparse
import pathlib
import re
import sys
import tomllib

# The specification's macro power, taken at 82.5 MHz
SPECIFIED_MW = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": 6.0,
    "sky130_sram_1kbyte_1rw1r_32x256_8": 6.0,
    "readout_macro": 4.0,
}
SCALE = 100.0 / 82.5
CLUSTER = "pe_cluster"

INCLUDE = re.compile(r'^include = "[^"]+"\s*$')
MACRO_MW = re.compile(r"^macro_mw\.(?P<macro>\w+) = (?P<value>[0-9.]+)\s*$")


def fail(message):
    sys.exit(f"power_scaled: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=pathlib.Path, help="sign-off configuration, from the project's root")
    parser.add_argument("output", type=pathlib.Path, help="folder for the copies, from the project's root")
    parser.add_argument("--cluster-mw", type=float, help=f"power of each {CLUSTER} instance, scaled")
    arguments = parser.parse_args()

    # Include chain
    chain = []
    path = arguments.config
    while path is not None:
        if not path.is_file():
            fail(f"{path} does not exist")
        if path.name in (seen.name for seen in chain):
            fail(f"{path} is included twice, or shares its name with another file of the chain")
        chain.append(path)
        included = tomllib.loads(path.read_text()).get("include")
        path = pathlib.Path(included) if included is not None else None

    macros = []
    for path in chain:
        macros += [macro["name"] for macro in tomllib.loads(path.read_text()).get("macro", [])]
    unknown = [name for name in macros if name not in SPECIFIED_MW and name != CLUSTER]
    if unknown:
        fail(f"no specified power for macro {', '.join(unknown)}")
    if CLUSTER in macros and arguments.cluster_mw is None:
        fail(f"{arguments.config} holds {CLUSTER}, so --cluster-mw is needed")
    if CLUSTER not in macros and arguments.cluster_mw is not None:
        fail(f"{arguments.config} holds no {CLUSTER}, so --cluster-mw has no line to set")

    expected = {name: round(SPECIFIED_MW[name] * SCALE, 2) for name in macros if name in SPECIFIED_MW}
    if arguments.cluster_mw is not None:
        expected[CLUSTER] = arguments.cluster_mw

    # Copies, checked whole before any is written
    found = {}
    texts = {}
    for index, path in enumerate(chain):
        lines = path.read_text().splitlines()
        redirected = False
        for number, line in enumerate(lines):
            if INCLUDE.match(line) and index + 1 < len(chain):
                lines[number] = f'include = "{arguments.output / chain[index + 1].name}"'
                redirected = True
                continue

            setting = MACRO_MW.match(line)
            if setting is None:
                continue
            name = setting["macro"]
            value = float(setting["value"])
            if name not in expected:
                fail(f"{path}:{number + 1}: macro_mw.{name} names no macro of the configuration")
            if name in found:
                fail(f"{path}:{number + 1}: macro_mw.{name} is also set at {found[name]}")
            if name in SPECIFIED_MW and value != SPECIFIED_MW[name]:
                fail(f"{path}:{number + 1}: macro_mw.{name} is {value}, not the specification's {SPECIFIED_MW[name]}")
            found[name] = f"{path}:{number + 1}"
            lines[number] = f"macro_mw.{name} = {round(expected[name], 3)!r}"
            print(f"{path}:{number + 1}: macro_mw.{name} {value} -> {lines[number].split(' = ')[1]}")

        if index + 1 < len(chain) and not redirected:
            fail(f"{path}: no line 'include = \"PATH\"'")
        texts[arguments.output / path.name] = "\n".join(lines) + "\n"

    missing = [name for name in expected if name not in found]
    if missing:
        fail(f"no line 'macro_mw.NAME = VALUE' for {', '.join(missing)} in {', '.join(map(str, chain))}")

    # The line patterns miss other spellings of a setting, which would keep
    # the specification's figure, so the copies are also read as TOML.
    written = {}
    for text in texts.values():
        written.update(tomllib.loads(text).get("power", {}).get("macro_mw", {}))
    if written != {name: round(value, 3) for name, value in expected.items()}:
        fail(f"the copies would set {written}, not {expected}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    for copy, text in texts.items():
        copy.write_text(text)
    print(f"power_scaled: wrote {', '.join(map(str, texts))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
