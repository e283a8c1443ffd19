# Model test runner

import importlib
import pathlib
import sys
import time
import traceback

MODEL = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))


def collect(selected):
    tests = []
    for path in sorted(MODEL.glob("test_*.py")):
        module = importlib.import_module(path.stem)
        for name, function in vars(module).items():
            if name.startswith("test_") and callable(function):
                label = f"{path.stem}.{name}"
                if not selected or any(part in label for part in selected):
                    tests.append((label, function))
    return tests


def main():
    tests = collect(sys.argv[1:])
    if not tests:
        print("no test matched")
        return 1
    passed = 0
    failed = []
    for label, function in tests:
        print(f"RUN  {label}", flush=True)
        start = time.time()
        try:
            function()
        except Exception:
            traceback.print_exc()
            failed.append(label)
            print(f"FAIL {label} ({time.time() - start:.1f} s)", flush=True)
        else:
            passed += 1
            print(f"PASS {label} ({time.time() - start:.1f} s)", flush=True)
    for label in failed:
        print(f"failed: {label}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
