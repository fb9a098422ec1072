error "fsa has no ECO yet"
