#!/usr/bin/env bash
# Document syntax check
set -u
cd "$(dirname "$0")/.."
tool=$(command -v rst2html.py || command -v rst2html)
if [ -z "$tool" ]; then
  echo "check_docs: no rst2html found"
  exit 1
fi
status=0
for file in doc/*.rst runs/*.rst tests/cases/index.rst; do
  if "$tool" --halt=warning "$file" > /dev/null; then
    echo "check_docs: $file parses"
  else
    echo "check_docs: $file FAILED"
    status=1
  fi
done
exit $status
