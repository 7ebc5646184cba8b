import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(path):
    try:
        report = json.loads(Path(path).read_text())
        checks = report["checks"]
        verdict = report["verdict"]
        name = report["name"]
        statuses = {check: result["status"] for check, result in checks.items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"manifest: cannot read the sign-off report {path}: {error!r}")
    if verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL") or not statuses:
        sys.exit(f"manifest: the sign-off report {path} holds no verdict")
    return report, verdict, name, statuses


# the last line that the sign-off run printed, rebuilt from its report
def verdict_line(report, verdict, name, statuses):
    def named(*states):
        return [check for check, status in statuses.items() if status in states]

    parts = [f"{len(named('pass'))} passed"]
    for words, names in (("failed", named("fail", "error")), ("open", named("open")),
                         ("not applicable", named("n/a")), ("not run", report.get("not_run") or [])):
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    status = "" if verdict == "PASS" else " (not signed off)"
    return f"SIGNOFF {verdict} {name}{status}: {'; '.join(parts)}"


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--handoff")
    parser.add_argument("--source", action="append", default=[])
    args = parser.parse_args()

    report, verdict, name, statuses = load_report(args.report)
    line = verdict_line(report, verdict, name, statuses)
    if not args.handoff:
        print(line)
        return

    handoff = Path(args.handoff)
    files = sorted(path for path in handoff.iterdir() if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        sys.exit(f"manifest: {handoff} holds no views")
    digests = {path.name: sha256(path) for path in files}

    # the verdict covers the views only if sign-off read the same files
    inputs = report.get("inputs") or {}
    mismatched = []
    for key, judged in inputs.items():
        base = Path(key).name
        if key not in args.source and base in digests and digests[base] != judged:
            mismatched.append(f"{base} differs from the {key} that sign-off read")
    for source in args.source:
        if source not in inputs:
            mismatched.append(f"sign-off did not read {source}")
        elif sha256(source) != inputs[source]:
            mismatched.append(f"{source} has changed since sign-off read it")
    if mismatched:
        sys.exit("manifest: " + "\n".join(mismatched))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changed:
        commit += f" with uncommitted changes in {', '.join(changed)}"

    width = max(len(path.name) for path in files)
    lines = [
        f"{name} hand-off views",
        "",
        f"commit: {commit}",
        f"sign-off: {line}",
        f"sign-off report: {args.report} ({'release run, ' if report.get('release') else ''}"
        f"signoff {report.get('version', 'unknown')}, sha256 {sha256(args.report)})",
        "",
        f"{'file':<{width}}  {'bytes':>12}  sha256",
    ]
    for path in files:
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>12}  {digests[path.name]}")
    (handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
