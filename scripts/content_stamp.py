#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys
import tempfile


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed_files(paths):
    for path in paths:
        if os.path.isdir(path):
            for folder, subfolders, names in os.walk(path):
                subfolders.sort()
                for name in sorted(names):
                    yield os.path.join(folder, name)
        else:
            yield path


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the names or contents of FILES change.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--root", default=".",
                        help="names are hashed relative to this folder")
    parser.add_argument("--value", action="append", default=[],
                        help="a setting hashed with the files, such as NAME=TEXT")
    args = parser.parse_args()

    lines = [f"value {value}" for value in args.value]
    missing = []
    for path in listed_files(args.files):
        name = os.path.relpath(os.path.abspath(path), os.path.abspath(args.root))
        if not os.path.isfile(path):
            missing.append(name)
            continue
        lines.append(f"{file_digest(path)} {name}")
    if missing:
        sys.exit(f"content_stamp: {args.stamp}: missing {' '.join(missing)}")

    # the names keep their given order, since order can matter to the stage
    total = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    text = "\n".join([f"total {total}"] + lines) + "\n"

    # A dry run (make -n) must rewrite a changed stamp too, or make would not
    # show the stages behind it. The stamp it replaced is kept aside, and put
    # back with its date once the inputs are as they were, so that a dry run
    # with other settings does not force a rebuild.
    saved_path = args.stamp + ".saved"
    saved = None
    if os.path.isfile(saved_path):
        with open(saved_path) as stream:
            saved = json.load(stream)
    if saved is not None and saved["text"] == text:
        write(args.stamp, text)
        os.utime(args.stamp, ns=(saved["mtime_ns"], saved["mtime_ns"]))
        os.remove(saved_path)
        return

    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as stream:
            old = stream.read()
    if saved is not None and not dry_run():
        os.remove(saved_path)
    if old == text:
        return

    if old is not None:
        before = set(old.splitlines()[1:])
        changed = [line.split(" ", 1)[1] for line in lines if line not in before]
        print(f"content_stamp: {args.stamp} changed: {' '.join(changed) or 'list of names'}")
        if dry_run() and saved is None:
            write(saved_path, json.dumps({"text": old, "mtime_ns": os.stat(args.stamp).st_mtime_ns}))
    write(args.stamp, text)


def dry_run():
    # make gives its one-letter options as the first word of MAKEFLAGS
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def write(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".stamp")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


if __name__ == "__main__":
    main()
