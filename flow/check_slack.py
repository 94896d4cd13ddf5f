"""Fail on negative slack of a flow stage that signoff/pending does not list.

A placement's timing files hold lines 'mode MODE wns PS tns PS hold PS' (SS alone); the later
stages' hold lines 'scene MODE_CORNER wns PS tns PS hold PS hold_tns PS'. A negative setup or hold
slack must be covered by a pending row STAGE-slack-setup-MODE-CORNER or STAGE-slack-hold-MODE-CORNER
(wildcards allowed), a key of the project's own."""

import fnmatch
import pathlib
import sys


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def main(stage, pending, files):
    keys = pending_keys(pending)
    misses = []
    read = 0
    for name in files:
        for line in pathlib.Path(name).read_text().splitlines():
            words = line.split()
            if len(words) == 8 and words[0] == "mode" and words[2:7:2] == ["wns", "tns", "hold"]:
                mode, corner = words[1], "SS"
            elif (len(words) == 10 and words[0] == "scene" and words[2:9:2] == ["wns", "tns", "hold", "hold_tns"]
                  and words[1].count("_") == 1):
                mode, corner = words[1].split("_")
            else:
                raise SystemExit(f"check_slack: unreadable line in {name}: {line!r}")
            setup, hold = float(words[3]), float(words[7])
            read += 1
            for kind, slack in (("setup", setup), ("hold", hold)):
                item = f"{stage}-slack-{kind}-{mode}-{corner}"
                listed = any(fnmatch.fnmatchcase(item, key) for key in keys)
                print(f"{item} {slack:.1f} ps{' (pending)' if slack < 0 and listed else ''}")
                if slack < 0 and not listed:
                    misses.append(item)
    if not read:
        raise SystemExit("check_slack: no timing lines read")
    if misses:
        raise SystemExit("check_slack: negative slack not listed in pending: " + ", ".join(misses))


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: check_slack.py STAGE PENDING TIMING.txt...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
