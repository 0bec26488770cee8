# FAULTS FROM THE DESIGN REVIEW
