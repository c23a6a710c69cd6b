import hashlib
import os
import subprocess
import sys

folder = sys.argv[1]


def fail(text):
    print(f"manifest: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


# ORIGINS
# Every file in the folder must have been delivered with a note of what made it.
origins = {}
try:
    with open(os.path.join(folder, "origins")) as handle:
        for line in handle:
            name, _, origin = line.rstrip("\n").partition("\t")
            if not origin:
                fail(f"origins line without an origin: {line.strip()}")
            origins[name] = origin
except OSError as error:
    fail(f"{folder}/origins cannot be read ({error.strerror})")
files = sorted(os.path.relpath(os.path.join(root, name), folder)
               for root, _, names in os.walk(folder) for name in names)
files = [name for name in files if name not in ("origins", "MANIFEST")]
unlisted = [name for name in files if name not in origins]
missing = [name for name in origins if name not in files]
if unlisted or missing:
    fail(f"files without an origin: {' '.join(unlisted) or 'none'}; origins without a file: {' '.join(missing) or 'none'}")

# LISTING
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.split("\n")
changed = [line[3:] for line in changed if line.strip()]
print(f"# Catskill-TGA hand-off from commit {commit or 'unknown'}")
print(f"# tracked files changed in the working tree: {' '.join(changed) or 'none'}")
print("# size in bytes, sha256, file, what made it")
for name in files:
    digest = hashlib.sha256()
    with open(os.path.join(folder, name), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    print(f"{os.path.getsize(os.path.join(folder, name)):>11}  {digest.hexdigest()}  {name}  {origins[name]}")
