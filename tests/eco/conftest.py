"""Tests of the release 1.2 and 1.3 ECO scripts"""

import os
import sys

# share the base netlist cases of the tests one folder up
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
