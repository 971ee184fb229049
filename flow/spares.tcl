# Spare cells for metal-only changes
