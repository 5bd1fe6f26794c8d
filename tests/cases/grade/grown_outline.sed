# Makes the outline of an abstract far taller: its height gains a leading 1.
/^ *SIZE /s/ BY \([0-9]\)/ BY 1\1/
