#!/usr/bin/env python3
# Two spare buffers put to use, and a used list that also names an idle inverter

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares_used_unlisted"))
import edit  # noqa: E402

edit.main("idle")
