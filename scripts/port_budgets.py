#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_budgets.py : resolved sign-off port budgets of one level
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATTERN = re.compile(r"[\[\]A-Za-z0-9_*]+")
BUDGET_KEYS = ("input_ns", "output_ns", "input_pct", "output_pct")


class ConfigError(Exception):
    pass


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


# Sign-off's pattern: * is a wildcard, and a bus's name stands for its bits
def matches(patterns, name):
    for pattern in patterns:
        body = ".*".join(re.escape(part) for part in pattern.split("*"))
        if re.fullmatch(f"(?:{body})(\\[[0-9]+\\])*", name):
            return True
    return False


# Sign-off reads a bare string by its characters, which serves only for "*"
def patterns(value, where):
    if value == "*":
        return ["*"]
    if not isinstance(value, list) or not value:
        raise ConfigError(f"{where}: patterns are read only as an array of strings: {value!r}")
    for pattern in value:
        if not isinstance(pattern, str) or not PATTERN.fullmatch(pattern):
            raise ConfigError(f"{where}: pattern not read: {pattern!r}")
    return value


def check_entry(entry, where):
    for key, value in entry.items():
        if key in ("name", "modes"):
            patterns(value, where)
        elif key in BUDGET_KEYS:
            if not isinstance(value, list) or len(value) != 2 or not all(map(is_number, value)):
                raise ConfigError(f"{where}: {key} takes two numbers, [min, max]: {value!r}")
            if value[0] > value[1]:
                raise ConfigError(f"{where}: {key} has its min above its max")
        elif key == "against":
            if value != "mean":
                raise ConfigError(f"{where}: only budgets against the mean clock arrival are read")
        elif key == "both_edges":
            if value is not False:
                raise ConfigError(f"{where}: budgets on both edges are not read")
        elif key == "driver":
            if not isinstance(value, str):
                raise ConfigError(f"{where}: driver takes a cell name")
        elif key == "load_ff":
            if not is_number(value):
                raise ConfigError(f"{where}: load_ff takes a number")
        elif key == "optional":
            if not isinstance(value, bool):
                raise ConfigError(f"{where}: optional takes true or false")
        else:
            raise ConfigError(f"{where}: port entry key {key} is not read")


# Modes and port entries of one file and the files that it includes, with
# included limits first, then the other includes, then the file itself
def read_config(relative, sources):
    path = (ROOT / relative).resolve()
    if path in sources:
        return [], []
    sources.append(path)
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except OSError as error:
        raise ConfigError(f"cannot read {relative}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{relative}: {error}")

    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list):
        raise ConfigError(f"{relative}: include takes a path or an array of paths")
    for include in includes:
        if not isinstance(include, str) or "$" in include or "*" in include:
            raise ConfigError(f"{relative}: include not read: {include!r}")

    modes = []
    for index, mode in enumerate(config.get("mode", []), 1):
        if not isinstance(mode, dict) or not isinstance(mode.get("name"), str):
            raise ConfigError(f"{relative}: mode entry {index} has no name")
        modes.append(mode["name"])

    timing = config.get("timing", {})
    port_entries = timing.get("port", []) if isinstance(timing, dict) else None
    if not isinstance(port_entries, list) or not all(isinstance(entry, dict) for entry in port_entries):
        raise ConfigError(f"{relative}: port entries are read only as [[timing.port]]")
    entries = []
    for index, entry in enumerate(port_entries, 1):
        where = f"{relative} port entry {index}"
        check_entry(entry, where)
        entries.append((where, entry))

    limits = []
    others = []
    for include in includes:
        known = len(sources)
        part = read_config(include, sources)
        if any(source.name.endswith(".limits.toml") for source in sources[known:]):
            limits.append(part)
        else:
            others.append(part)
    all_modes = []
    all_entries = []
    for part_modes, part_entries in limits + others + [(modes, entries)]:
        all_modes += part_modes
        all_entries += part_entries
    return all_modes, all_entries


# Each entry that binds in this mode, by direction in binding order, with its
# window of arrival after the mean clock arrival in ps
def budget_lines(relative, mode, period):
    if not (ROOT / relative).is_file():
        raise ConfigError(f"no sign-off configuration {relative}")
    modes, entries = read_config(relative, [])
    if mode not in modes:
        raise ConfigError(f"{relative} has no mode {mode} (modes: {' '.join(modes)})")

    lines = []
    for direction in ("input", "output"):
        wide = None
        for where, entry in entries:
            names = patterns(entry.get("name", "*"), where)
            entry_modes = patterns(entry.get("modes", "*"), where)
            keys = [key for key in (f"{direction}_ns", f"{direction}_pct") if key in entry]
            if not keys:
                continue
            if len(keys) == 2:
                raise ConfigError(f"{where}: {direction}_ns and {direction}_pct in one entry")

            # Sign-off folds a later entry into a catch-all for every mode
            if wide:
                raise ConfigError(f"{where}: an entry after the catch-all for every mode at {wide} is not read")
            if names == ["*"] and entry_modes == ["*"]:
                wide = where
            if not matches(entry_modes, mode):
                continue

            key = keys[0]
            low, high = entry[key]
            given = f"{key} [{low}, {high}]"
            if key.endswith("_ns"):
                low, high = 1000.0 * low, 1000.0 * high
            else:
                low, high = period * low / 100.0, period * high / 100.0
            if direction == "output":
                low, high = 0.0 - low, period - high
            lines.append("\t".join([direction, repr(low), repr(high), where, given, " ".join(names)]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Resolved port budgets of one level and mode.")
    parser.add_argument("config", help="sign-off configuration, relative to the project's root")
    parser.add_argument("mode")
    parser.add_argument("period", type=float, help="clock period in ps")
    args = parser.parse_args()
    try:
        lines = budget_lines(args.config, args.mode, args.period)
    except ConfigError as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 1
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
