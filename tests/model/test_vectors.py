import filecmp
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
FILES = {
    "tx_mc0.hex": (2048, 8),
    "tx_mc1.hex": (2048, 8),
    "coef_a.hex": (16, 9),
    "out_a0.hex": (2048, 8),
    "out_a1.hex": (2048, 8),
}
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def same_files(left, right):
    return [name for name in list(FILES) + ["README.rst"]
            if not os.path.exists(os.path.join(right, name))
            or not filecmp.cmp(os.path.join(left, name), os.path.join(right, name), shallow=False)]


# FORMAT

for name, (lines, digits) in FILES.items():
    with open(os.path.join(CASES, name)) as handle:
        content = handle.read().splitlines()
    check(f"{name} line count", len(content) == lines, len(content))
    pattern = re.compile(f"^[0-9a-f]{{{digits}}}$")
    check(f"{name} format", all(pattern.match(line) for line in content))

with open(os.path.join(CASES, "README.rst")) as handle:
    readme = handle.read()
check("README names the generator", "model/gen_cases.py" in readme)
check("README lists every file", all(name in readme for name in FILES))

with open(os.path.join(CASES, "tx_mc0.hex")) as zero, open(os.path.join(CASES, "tx_mc1.hex")) as one:
    check("chains differ", zero.read() != one.read())

# REGENERATION

with tempfile.TemporaryDirectory() as folder:
    first = os.path.join(folder, "first")
    second = os.path.join(folder, "second")
    environment = dict(os.environ, OPENBLAS_NUM_THREADS="1")
    for target in (first, second):
        run = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", target],
                             env=environment, capture_output=True, text=True)
        check(f"generator runs into {os.path.basename(target)}", run.returncode == 0, run.stderr[-400:])
    check("regenerated files equal the committed ones", same_files(CASES, first) == [], same_files(CASES, first))
    check("two runs agree", same_files(first, second) == [], same_files(first, second))

    tampered = os.path.join(folder, "tampered")
    os.makedirs(tampered)
    for name in list(FILES) + ["README.rst"]:
        with open(os.path.join(first, name)) as source, open(os.path.join(tampered, name), "w") as target:
            text = source.read()
            if name == "out_a1.hex":
                text = text[:100] + ("0" if text[100] != "0" else "1") + text[101:]
            target.write(text)
    check("a changed digit is seen", same_files(first, tampered) == ["out_a1.hex"], same_files(first, tampered))

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
