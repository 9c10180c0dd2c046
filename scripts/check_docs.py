#!/usr/bin/env python3
"""Document check"""

import argparse
import io
import re
import sys
from pathlib import Path

import docutils.core
import docutils.utils

parser = argparse.ArgumentParser(description="Parse reStructuredText documents and check the README's size, paths and links.")
parser.add_argument("--readme", required=True, help="the README in Markdown")
parser.add_argument("--root", default=".", help="folder that the README's paths start from")
parser.add_argument("--max-chars", type=int, default=10000, help="largest README allowed")
parser.add_argument("documents", nargs="+", help="reStructuredText files")
args = parser.parse_args()

failures = []

# Parse each document, taking warnings and worse as failures
for name in args.documents:
    text = Path(name).read_text(encoding="utf-8")
    messages = io.StringIO()
    settings = {"warning_stream": messages, "report_level": docutils.utils.Reporter.WARNING_LEVEL,
                "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1, "file_insertion_enabled": False}
    docutils.core.publish_doctree(text, source_path=name, settings_overrides=settings)
    found = [line for line in messages.getvalue().splitlines() if re.search(r"\((WARNING|ERROR|SEVERE)/\d\)", line)]
    for line in found:
        failures.append(line)
    print(f"check_docs: {name}: warnings {len(found)}")

# Hold the README to its size
readme = Path(args.readme)
text = readme.read_text(encoding="utf-8")
print(f"check_docs: {readme}: {len(text)} characters, at most {args.max_chars}")
if len(text) > args.max_chars:
    failures.append(f"{readme}: {len(text)} characters, over {args.max_chars}")

# Collect the link targets and the quoted names that look like files or folders
root = Path(args.root)
targets = set(re.findall(r"\]\(([^)\s]+)\)", text))
path_pattern = re.compile(r"^\.?[\w.-]+(/[\w.-]+)*/?$")
extension = re.compile(r"\.(md|rst|txt|tcl|toml|py|sv|sdc|tsv|patch|png|json|csv|mk|sh)$")
for quoted in re.findall(r"`([^`\n]+)`", text):
    if path_pattern.match(quoted) and ("/" in quoted or extension.search(quoted)):
        targets.add(quoted)

# Check that every one exists
missing = [target for target in sorted(targets) if not re.match(r"^[a-z]+://", target) and not (root / target).exists()]
for target in missing:
    failures.append(f"{readme}: no file or folder {target}")
print(f"check_docs: {readme}: {len(targets)} paths and links, {len(missing)} missing")

if failures:
    for failure in failures:
        print(f"check_docs: FAIL {failure}")
    sys.exit(1)
print("check_docs: PASS")
