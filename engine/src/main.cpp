#include <chrono>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>

#include "dome/error.h"
#include "dome/run.h"

namespace {

const char* kVersion = "2.0";

const char* kUsage =
    "usage: dome-engine solve --problem P --out S [--spef F] [--correction C --previous S1] [--rounds-left N]\n"
    "                         [--base-problem P0 --base S0 [--released R]] [--log L]\n"
    "       dome-engine check --problem P\n"
    "       dome-engine version\n";

void writeFile(const std::string& path, const std::string& text) {
    std::string temporary = path + ".tmp";
    {
        std::ofstream out(temporary);
        if (!out) throw dome::InputError("cannot write " + path);
        out << text;
        if (!out) throw dome::InputError("cannot write " + path);
    }
    if (std::rename(temporary.c_str(), path.c_str()) != 0) throw dome::InputError("cannot write " + path);
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::cerr << "dome-engine: error: no command\n" << kUsage;
        return 2;
    }
    std::string command = argv[1];
    if (command == "version") {
        std::cout << "dome-engine " << kVersion << "\n";
        return 0;
    }
    std::map<std::string, std::string> options;
    static const char* known[] = {"--problem", "--out", "--spef", "--correction", "--previous", "--rounds-left", "--log",
                                   "--base-problem", "--base", "--released"};
    for (int i = 2; i < argc; ++i) {
        std::string key = argv[i];
        bool ok = false;
        for (const char* name : known) ok = ok || key == name;
        if (!ok || i + 1 >= argc) {
            std::cerr << "dome-engine: error: " << (ok ? "missing value for " : "unknown option ") << key << "\n" << kUsage;
            return 2;
        }
        options[key] = argv[++i];
    }
    if ((command != "solve" && command != "check") || !options.count("--problem") ||
        (command == "solve" && !options.count("--out"))) {
        std::cerr << "dome-engine: error: bad command line\n" << kUsage;
        return 2;
    }
    if (options.count("--correction") != options.count("--previous")) {
        std::cerr << "dome-engine: error: --correction and --previous go together\n";
        return 2;
    }
    if (options.count("--base-problem") != options.count("--base")) {
        std::cerr << "dome-engine: error: --base-problem and --base go together\n";
        return 2;
    }
    if (options.count("--released") && !options.count("--base")) {
        std::cerr << "dome-engine: error: --released needs --base-problem and --base\n";
        return 2;
    }

    int roundsLeft = 0;
    if (options.count("--rounds-left")) {
        const std::string& text = options["--rounds-left"];
        if (text.empty() || text.size() > 6 || text.find_first_not_of("0123456789") != std::string::npos) {
            std::cerr << "dome-engine: error: --rounds-left wants a whole number, not '" << text << "'\n" << kUsage;
            return 2;
        }
        roundsLeft = std::stoi(text);
    }

    std::ostringstream log;
    try {
        dome::RunRequest request;
        request.problemPath = options["--problem"];
        request.checkOnly = command == "check";
        request.roundsLeft = roundsLeft;
        if (options.count("--correction")) {
            request.correctionPath = options["--correction"];
            request.previousPath = options["--previous"];
        }
        if (options.count("--base")) {
            request.baseProblemPath = options["--base-problem"];
            request.basePath = options["--base"];
            if (options.count("--released")) request.releasedPath = options["--released"];
        }
        auto start = std::chrono::steady_clock::now();
        dome::RunResult result = dome::run(request, log);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        log << "run time " << seconds << " s\n";
        if (!request.checkOnly) {
            writeFile(options["--out"], result.solution);
            if (options.count("--spef")) writeFile(options["--spef"], result.spef);
        }
        if (options.count("--log")) writeFile(options["--log"], log.str());
        else std::cerr << log.str();
        if (result.missed) {
            std::cerr << "dome-engine: targets missed, see the miss records of " << options["--out"] << "\n";
            return 4;
        }
        return 0;
    } catch (const dome::InputError& error) {
        if (options.count("--log")) std::ofstream(options["--log"]) << log.str();
        std::cerr << "dome-engine: error: " << error.what() << "\n";
        return 2;
    } catch (const dome::NoSolution& error) {
        if (options.count("--log")) std::ofstream(options["--log"]) << log.str();
        std::cerr << "dome-engine: error: no legal solution: " << error.what() << "\n";
        return 3;
    } catch (const std::exception& error) {
        std::cerr << "dome-engine: error: internal: " << error.what() << "\n";
        return 1;
    }
}
