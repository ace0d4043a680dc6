"""Check results, printed as they come."""


class Results:
    def __init__(self):
        self.failures = []
        self.count = 0

    def check(self, name, passed, detail=""):
        self.count += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}".rstrip(), flush=True)
        if not passed:
            self.failures.append(name)

    def expected_failure(self, name, failed, detail=""):
        """A case the specification expects to miss its bar. Passing it is the error."""
        self.count += 1
        print(f"{'XFAIL' if failed else 'XPASS'} {name}  {detail}".rstrip(), flush=True)
        if not failed:
            self.failures.append(name)

    def note(self, text):
        print(f"      {text}", flush=True)
