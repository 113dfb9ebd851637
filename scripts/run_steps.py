"""Run make targets one after another and count them."""

import subprocess
import sys
import time


def main():
    passed, failed = [], []
    for step in sys.argv[1:]:
        start = time.time()
        print(f"=== {step}", flush=True)
        status = subprocess.call(["make", "--no-print-directory", step])
        seconds = time.time() - start
        (passed if status == 0 else failed).append(step)
        print(f"=== {step}: {'PASS' if status == 0 else 'FAIL'} ({seconds:.0f} s)", flush=True)
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
