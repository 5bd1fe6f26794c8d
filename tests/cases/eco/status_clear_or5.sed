# The gate in front of status_clear's D pin becomes an OR5, so that a second register's cone changes.
s/^  AND5x1_ASAP7_75t_L _089384_ (/  OR5x1_ASAP7_75t_L _089384_ (/
