"""Print every build file that sign-off configurations name, includes followed.

A sign-off target depends on this list, so that it builds every file its
configurations read, whatever was run before it.
"""

import re
import sys
import tomllib

BUILD_PATH = re.compile(r"(?<![\w/.])build/[^\s\"',]+")


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def named_files(path, seen):
    if path in seen:
        return set()
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    files = set()
    for included in config.get("include", []):
        files |= named_files(included, seen)
    for text in strings(config):
        files.update(BUILD_PATH.findall(text))
    return files


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: config_files.py CONFIG.toml [CONFIG.toml ...]")
    files = set()
    for path in sys.argv[1:]:
        files |= named_files(path, set())
    print(" ".join(sorted(files)))


main()
