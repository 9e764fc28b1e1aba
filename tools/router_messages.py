"""Messages of the router's repair steps that the project's own reports read."""

import re

# Hold repair's count of new buffers, its all-clear, and setup repair's count of buffers taken out
HOLD_INSERTED = re.compile(r"Inserted (\d+) hold buffers")
NO_HOLD_VIOLATION = re.compile(r"No hold violations found")
BUFFERS_REMOVED = re.compile(r"Removed (\d+) buffers")

# The head of a setup repair's table, and the line that says the whole repair was taken back
SETUP_TABLE = re.compile(r"^\s*Iter\s+\|\s+Removed\s+\|", re.M)
TAKEN_BACK = re.compile(r"The repair is taken back")

# A round of repair on routed wires that the router undid, with all the cells it had added
ROUND_UNDONE = re.compile(r"Round \d+ undone")

# A repair that wrote cones of logic anew, hold buffers inside them included, without counting them
CONES_REBUILT = re.compile(r"Rebuilt [1-9]\d* cones of logic")
