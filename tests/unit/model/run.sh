#!/bin/sh
set -e
cd "$(dirname "$0")"
python3 -B test_model.py "$@"
