#pragma once

#include <map>
#include <ostream>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "dome/balance.h"
#include "dome/build.h"
#include "dome/solution.h"

namespace dome {

// One line of the released-records file: sink, net or cell, its name in the
// base solution and the cause
struct ReleaseRecord {
    std::string kind, name, cause;
    std::string where;
};

std::vector<ReleaseRecord> readReleased(const std::string& path);

// Cells and nets of a solution as written
struct WrittenCell {
    std::string master;
    double x = 0, y = 0;
    std::string orientation;
};

struct WrittenNet {
    std::string driver;
    std::set<std::string> loads;
    std::vector<std::string> wires;  // layer x0 y0 x1 y1, as written
    std::set<std::string> vias;
    double length = 0;
};

struct WrittenSolution {
    int round = 0;
    std::string rule;
    bool incremental = false;  // holds a base record
    std::map<std::string, WrittenCell> cells;
    std::map<std::string, WrittenNet> nets;
};

// Model latency of each sink, mode and corner, keyed "sink mode corner"
using Latencies = std::map<std::string, double>;
Latencies latenciesByName(const Problem& problem, const Predictions& predictions);

WrittenSolution parseSolution(const std::string& text, const std::string& where);

// The base trunk carried over to a new problem's graph
struct Transfer {
    std::map<std::string, std::string> releasedSinks;  // sink, cause
    std::map<std::string, std::string> releasedCells;  // base cell, cause
    std::map<std::string, std::string> releasedNets;   // base net, cause
    std::vector<int> built;                            // trees in build order
    std::vector<bool> whole;                           // per tree: built again whole
    std::set<std::pair<int, int>> keptNodes;           // (net, graph node) laid from the base
    int branches = 0;
    // The base trunk's kept merges as its balance left them, by new tree and
    // graph node, so that a merge that missed there and has not moved is
    // not searched again
    std::map<std::pair<int, int>, MergeRecord> seen;
};

// Lays the kept part of `baseTrunk` (canonical, on the base engine's graph)
// on `trunk`, which holds only the new problem's ports and mux pins, and
// builds the released loads again: whole trees where nothing of a tree is
// kept, else one branch per branch point, hung from it.
Transfer transferTrunk(const Engine& base, const Trunk& baseTrunk, const std::map<std::pair<int, int>, MergeRecord>& seen,
                       Engine& engine, Builder& builder, Trunk& trunk, const std::vector<ReleaseRecord>& records,
                       Branch::Lead lead, std::ostream& log);

// Mean move of the kept sinks' latency from `baseModel` to `model` per
// clock, mode and corner, with the number of sinks
std::map<std::tuple<std::string, std::string, std::string>, std::pair<double, int>> keptMoves(
    const Problem& problem, const Transfer& transfer, const Latencies& baseModel, const Latencies& model);

// delta, shift and incremental records of an incremental solution against
// its base; the shift is the move of the kept sinks' model latency, which
// the timer's corrections leave out
std::vector<std::string> deltaRecords(const Problem& problem, const Problem& baseProblem, const WrittenSolution& base,
                                      const WrittenSolution& now, const Transfer& transfer, const Latencies& baseModel,
                                      const Latencies& model);

}  // namespace dome
