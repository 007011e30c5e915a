#pragma once

#include <ostream>
#include <string>

namespace dome {

struct RunRequest {
    std::string problemPath;
    std::string correctionPath, previousPath;
    // An incremental run: the base run's problem and kept solution, and the
    // released records of the change-list replay (optional)
    std::string baseProblemPath, basePath, releasedPath;
    int roundsLeft = 0;  // closed-loop rounds that may still follow this one
    bool checkOnly = false;
};

struct RunResult {
    std::string solution;
    std::string spef;
    bool missed = false;  // a clock over the stop spread; the solution is still written (exit 4)
};

// Reads, builds and balances; throws InputError or NoSolution.
RunResult run(const RunRequest& request, std::ostream& log);

}  // namespace dome
