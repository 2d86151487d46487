# ============================================================================
# results.py : result lines and exit status of the checks
# ============================================================================
"""Result lines, summary and exit status of the checks."""

import sys


class Results:
    def __init__(self, check):
        self.check_name = check
        self.items = 0
        self.failed = 0
        self.errors = 0

    def check(self, item, passed, figure, limit, detail=None):
        self.items += 1
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{status:<5} {self.check_name:<12} {item:<48} {figure}  (limit {limit})")
        for line in detail or []:
            print(f"{'':<19}{line}")
        return passed

    def note(self, text, detail=None):
        print(f"{'note':<5} {self.check_name:<12} {text}")
        for line in detail or []:
            print(f"{'':<19}{line}")

    def error(self, text):
        self.errors += 1
        print(f"{'ERROR':<5} {self.check_name:<12} {text}")

    def finish(self):
        if self.items == 0 and self.errors == 0:
            self.error("no item was judged")
        verdict = "passed" if self.failed == 0 and self.errors == 0 else "FAILED"
        print(f"{self.check_name}: {self.items} items, {self.failed} missed, "
              f"{self.errors} errors: {verdict}")
        sys.stdout.flush()
        return 0 if verdict == "passed" else 1
