"""Content stamp for make: rewritten only when the inputs' content changes."""

import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for word in sorted(set(sys.argv[2:])):
        digest.update(word.encode() + b"\0")
        if os.path.isfile(word):
            with open(word, "rb") as handle:
                digest.update(handle.read())
        elif "=" not in word:
            # A missing input gives a stamp of its own, so its later arrival reruns the stage.
            digest.update(b"missing")
    text = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
    print(stamp)


if __name__ == "__main__":
    main()
