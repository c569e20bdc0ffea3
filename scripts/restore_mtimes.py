"""Date each tracked file by the last commit that changed it.

A build folder kept from an earlier checkout then redoes only the stages
whose inputs changed in a later commit. Files with uncommitted changes keep
their own date.
"""
import os
import subprocess


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def main():
    changed = set(git("diff", "--name-only", "HEAD").split())
    dates = {}
    date = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames").splitlines():
        if line.startswith("@"):
            date = int(line[1:])
        elif line and line not in dates:
            dates[line] = date
    count = 0
    for name in git("ls-files", "-z").split("\0"):
        if not name or name in changed or not os.path.lexists(name):
            continue
        if name not in dates:
            raise SystemExit(f"restore_mtimes: no commit found for {name}")
        os.utime(name, (dates[name], dates[name]), follow_symlinks=False)
        count += 1
    print(f"restore_mtimes: {count} files dated by their last commit, {len(changed)} left as they are")


if __name__ == "__main__":
    main()
