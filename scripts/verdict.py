"""Check items and their verdict"""


class Verdict:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        """Print one item as PASS or FAIL and count the failures."""
        print(("PASS " if passed else "FAIL ") + text)
        self.failures += not passed
