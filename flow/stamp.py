import hashlib
import sys
from pathlib import Path


def digest(items):
    hasher = hashlib.sha256()
    # settings by their text, files by their content alone, so that the build folder may move
    for item in items:
        if "=" in item:
            hasher.update(item.encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            raise FileNotFoundError(item)
        hasher.update(hashlib.sha256(path.read_bytes()).hexdigest().encode() + b"\n")
    return hasher.hexdigest()


def main():
    stamp, items = Path(sys.argv[1]), sys.argv[2:]
    try:
        value = digest(items) + "\n"
    except FileNotFoundError as missing:
        print(f"{stamp}: input {missing} is missing")
        return
    # rewritten only for a new hash, so that make sees a newer stamp only when some input's content changed
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
