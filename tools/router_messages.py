"""Messages of the router's repair steps that the project's own reports read."""

import re

# Hold repair's count of new buffers, its all-clear, and setup repair's count of buffers taken out
HOLD_INSERTED = re.compile(r"Inserted (\d+) hold buffers")
NO_HOLD_VIOLATION = re.compile(r"No hold violations found")
BUFFERS_REMOVED = re.compile(r"Removed (\d+) buffers")
