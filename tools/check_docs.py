#!/usr/bin/env python3
# Parse every reStructuredText document and fail on any warning
import io
import pathlib
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("check_docs: docutils is not installed")
    print("0 passed, 1 failed")
    sys.exit(1)


def check(path):
    stream = io.StringIO()
    settings = {"halt_level": 5, "report_level": 2, "warning_stream": stream}
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides=settings)
    return stream.getvalue().strip()


def main(arguments):
    files = []
    for argument in arguments:
        path = pathlib.Path(argument)
        if path.is_dir():
            files.extend(sorted(path.glob("*.rst")))
        elif path.suffix == ".rst":
            files.append(path)
    passed = failed = 0
    for path in files:
        problems = check(path)
        if problems:
            failed += 1
            print(f"FAIL {path}")
            print(problems)
        else:
            passed += 1
            print(f"pass {path}")
    if not files:
        failed += 1
        print("check_docs: no documents found")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
