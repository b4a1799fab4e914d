def pending_keys(path, check):
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError:
        print(f"{check}: note, there is no pending list at {path}")
        return set()
