"""Rewrite a stage's stamp file only when the hash of its inputs changes.

python3 scripts/stamp.py STAMP [--text WORDS]... FILE...
"""

import hashlib
import sys
from pathlib import Path


def digest(texts, files):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main(argv):
    if not argv:
        raise SystemExit(__doc__)
    stamp, rest = Path(argv[0]), argv[1:]
    texts, files = [], []
    while rest:
        word = rest.pop(0)
        if word == "--text":
            texts.append(rest.pop(0))
        else:
            files.append(word)
    value = digest(texts, files) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
